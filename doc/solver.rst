Solver
======

The solver turns the correlation memory into the nine complex coefficients.
It converts the 54 entries to FP32 in place, checks the unloaded diagonal,
adds a diagonal load, factors the loaded matrix as A = Uᴴ D U (U unit upper
triangular, D real), and solves by forward substitution, diagonal scaling
and back substitution. The bit-exact definition is ``model/solver.py``; this
section describes the same order of operations.

Number handling
---------------

Every operation is IEEE 754 single precision with round to nearest even and
these exceptions:

* a denormal operand is read as a zero of the same sign;
* a result is rounded to 24 bits first, and is then flushed to a zero of its
  sign if its exponent is below the normal range, or becomes infinity if above;
* every NaN result is the quiet NaN 0x7FC0_0000;
* inf − inf and 0 · inf give that NaN, x + (−x) gives +0;
* a comparison with a NaN fails, and −0 equals +0.

Nothing traps. An infinity or NaN that arises in the factorization runs on
to the coefficients, which the table builder reads as saturated or as 0.
The reciprocal of a pivot is correctly rounded (restoring division, one bit
a cycle), so 1/0 is infinity and 1/∞ is 0.

Conversion is exact apart from the final rounding: the low 48 bits of each
word are read as a signed integer v and converted to v · 2⁻³², which can
neither overflow nor become denormal.

Order of operations
-------------------

1. Entry e (words 2e and 2e+1) is converted and stored as one complex word
   at word e, real part in bits 31:0, imaginary part in bits 63:32.
2. Each unloaded diagonal real part a_jj must satisfy a_jj ≥ ``energy_floor``,
   otherwise the solver stops with ``ERROR_ENERGY_FLOOR`` (4). The floor is
   sampled when ``solve_start`` is seen.
3. s = (((0 + a_00) + a_11) + … ) + a_88, in row order.
   load = (s · 0x3DE3_8E39) · ``load_ratio``, half = load · 0.5. The constant
   is 1/9 rounded to FP32.
4. For each row j = 0 … 8, and for each column i = j … 9 (column 9 is r):

   W[j][i] = A[j][i] − Σ_{k<j} conj(U[k][j]) · W[k][i]

   computed as described under Sums. For i = j the load is an extra addend
   and D_j is the real part. If D_j ≥ half fails the solver stops with
   ``ERROR_PIVOT`` (5) after the row. Then inv = 1/D_j and, for i > j,
   U[j][i] = inv · W[j][i] (each part one product, followed by 0 + p).
   U[j][9] is y_j = z_j / D_j.
5. x_8 = y_8, and for i = 7 … 0: x_i = y_i − Σ_{k=i+1..8} U[i][k] · x_k.
6. Coefficient j is x_j; register index 2j receives the real part and
   2j+1 the imaginary part, in the order j = 0 … 8.

Sums
----

Each complex sum c − Σ f(u_k, w_k) is formed as two real sums. The addends
enter in this order: 1 · c.re, 1 · c.im, then the load (diagonal only, as
load · 1), then for each k in ascending order the four products

============ =============== =========================== ===========================
Product      Sum             Factorization, conj(u) · w  Back substitution, u · x
============ =============== =========================== ===========================
u.re · w.re  real            −                           −
u.re · w.im  imaginary       −                           −
u.im · w.im  real            −                           \+
u.im · w.re  imaginary       \+                          −
============ =============== =========================== ===========================

The sign is applied to u before the product, which is exact. The n-th addend
of a real sum goes to partial sum n mod 3; the first addend of each partial
sum is added to +0. The sum is then p0 alone (one addend), p0 + p1 (two
addends) or (p0 + p1) + p2.

Pipeline and scoreboard
-----------------------

The multiplier and the adder have three stages each, between the operand
registers and the register that receives the result. The sequencer issues
one operation a cycle. A term reads u in one cycle and w in the next and
issues its four products in four consecutive cycles, so adds to one partial
sum are six cycles apart and never wait. The combining adds (p0 + p1, then
+ p2, real and imaginary interleaved) read results of the adder. A
scoreboard counts, for each of the six partial sums, the cycles until its
last add has left the adder, and holds the issue of a combining add until
both operands have. An assertion in ``dpd_solver`` checks at the adder's
input that no add reads a partial sum whose producer is still in one of the
three adder stages.

The read data of the memory is registered before use. Rows are separated by
a barrier (every operation and write has completed) because the next row and
the scaling read what the row wrote; each back-substitution step also waits
for the previous one.

Memory layout
-------------

================ ============================================================
Words            Content while the solver runs
================ ============================================================
0 … 53           entry e as a complex FP32 word; W[j][i] replaces A[j][i]
                 (i > j) and z_j replaces r_j
54 … 63          not used
64 + e(j, i)     U[j][i] for i > j, with e(j, i) the word of entry (j, i)
109 … 117        y_j, replaced by the solution x_j
================ ============================================================

The diagonal words of the upper area (64 + e(j, j)) and words 118 … 127 are
not used. Conversion writes entry e after both its words have been read, and
word e never holds an integer that is still to be read.

LOAD_RATIO reset value
----------------------

The reset value of ``LOAD_RATIO`` is 2⁻²⁰ (0x3580_0000). The study
``model/load_study.py`` builds 32 captures (carriers of 5, 10, 20 and 100 MHz
at 983.04 Msps, RMS levels of −8, −11, −14 and −17 dBFS, two noise seeds)
through a memory-polynomial amplifier with mild compression, forms the basis
terms and correlations as defined above, solves them with the bit-exact
model and evaluates the tables with the table builder's formula.

========== ====== ============== ========== ==================
ρ          Aborts Largest entry  Saturated  Worst fit error
========== ====== ============== ========== ==================
0          1      34,729         122        −52.4 dB
2⁻³⁰       1      24,176         78         −53.9 dB
2⁻²⁶       0      9,275          10         −57.0 dB
2⁻²³       0      4,924          0          −57.0 dB
2⁻²⁰       0      4,675          0          −57.0 dB
2⁻¹⁷       0      4,657          0          −57.0 dB
2⁻¹⁴       0      4,587          0          −54.3 dB
2⁻¹⁰       0      4,132          0          −43.6 dB
========== ====== ============== ========== ==================

The largest entry is in Q2.12 units (8,191 is the limit) and the fit error
is the residual of the least-squares fit relative to the target. Every ρ
from 2⁻²³ to 2⁻¹⁷ gives no abort, no saturated entry and the best fit, and
2⁻²⁰ sits in the middle of that range, a factor of 8 from either end.
Below it the narrow carriers saturate entries, above it the load biases the
fit. At −17 dBFS the fifth-order terms stay above the default energy floor.

Cycle count
-----------

A successful solution takes 2,184 cycles from ``solve_start`` to
``solve_done``, whatever the data. An abort for the energy floor ends after
about 225 cycles, one for a pivot at the end of the failing row.
