synth-01 and synth-02: cell count and the lane count
====================================================

The first synthesis of the whole RTL (commit 5be92c4, SS, RVT and LVT,
``make synth``) gives 40,281 cells, of which 6,702 are registers, and
9,328 um² including the 3,697 um² of the eleven SRAMs. It is the size that
sets ``CORR_LANES``, which may be 1 or 2.

The same RTL with ``CORR_LANES`` = 2 (a run-time copy of the synthesis
script with the parameter set, otherwise unchanged) gives 46,453 cells and
7,320 registers, 10,154 um².

====== ============ ============= ============================ ======================================
Lanes  Synthesized  Placed        After tree and hold repair   Update, trigger to armed swap
====== ============ ============= ============================ ======================================
1      40,281       44,768        about 47,000 (estimate)      61,040 cycles planned, 65,000 allowed
2      46,453       about 51,000  about 53,500 (estimate)      33,340 cycles planned
====== ============ ============= ============================ ======================================

The placed count adds 3,107 taps and the placement's buffers. The estimate
after the tree and hold repair adds about 300 clock buffers and 2,000 hold
buffers for 6,700 scan flops. Both lane counts then lie about 3,000 to 3,500
instances from the planned 50,000. ``CORR_LANES`` stays at 1: it is the
planned value, it meets the update bound of the specification's goal with
6% margin, and it leaves more room round the capture-to-lane runs that the
plan names as a routing risk.
