compact-01: trial placement and global route of the compact floorplan
=====================================================================

The first floorplan of the derivative ran through global routing to measure
the plan's density before the plan was reviewed (``make compact-groute``),
on the flow of commit e217b27 with settings that the review then changed,
so no commit holds them as they ran.
Die 158.544 x 113.400 um with the core 1.08 um inside it, the table column
at x 30.0, the capture pairs ending at x 142.4, the 1.x grid (M7 at 10.8 um)
and the 45 spare clusters placed after placement repair.

================ ================ =========== ========================================
Stage            Setup WNS / TNS  Worst hold  Note
================ ================ =========== ========================================
placement        +26.5 / 0 ps     --          10,289 um², 59%
global route     +35.0 / 0 ps     +12.2 ps    no overflow in the final congestion
                                              report; the last route of the repair
                                              loop left 7 tracks over on 7 gcell
                                              edges (1.x: 5), tightest area at 84%
================ ================ =========== ========================================

After placement the densest 10 x 10 um squares held 63.8% of their area
in cells (1.0: 62.9%), the actuator strip 49.8% (1.0: 42.0%), and the
overall utilization was 59.1% (1.0: 52.8%).

The run had no well taps. The floorplan stage destroys the taps of its
first try whenever the utilization misses 52% so that a second, resized try
can place them again, and with a given core there is no second try, so the
taps of the derivative's core (58.2%) were removed and never placed again.
The 1.x layouts meet 52% on the first try and keep theirs. The stage now
removes the taps only when a second try follows, and the floorplan check
fails a layout without taps. The review of the plan (R23 to R28 in the design
review) then moved the capture pairs to end at x 145.0, the scan pins to
die y 80 to 110 and the M7 straps to 8.1 um, and ``compact-02`` is the
first run of that floorplan.
