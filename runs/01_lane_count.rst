Run 01: trial synthesis and the lane count
==========================================

The first full synthesis counted the cells at every accepted lane count, to
set ``LANES`` nearest the planned 50,000 cells. Each count is one synthesis
run of the whole RTL at the SS corner, RVT and LVT cells, 1.0 GHz, with every
register kept (``tools/synth.tcl`` with a ``LANES`` override given only for
the count).

====== ======= ========= ================== ===========================
LANES  Cells   Registers Area (um2, macros   Clock estimate at synthesis
                         included)
====== ======= ========= ================== ===========================
6      15,916  3,367     7,116.7            met, 4 ps to spare
7      18,013  3,750     7,419.9            met, 2 ps to spare
8      19,987  4,148     7,729.2            met, 1 ps to spare
9      22,432  4,561     8,047.6            met, 1 ps to spare
10     24,357  4,989     8,357.0            met, 4 ps to spare
====== ======= ========= ================== ===========================

Each lane adds about 2,100 cells and 155 um2. The plan's estimate of 6,500
um2 of cells was about twice what the RTL needs: at 8 lanes the standard
cells take 2,890 um2 beside 4,816 um2 of macros. So no accepted lane count
reaches 50,000 cells, and ``LANES`` was set to 10, the nearest. The
throughput goal of 8 pixels a cycle is then exceeded (10), and the ports grow
to 80 coverage bits and 40 dose bits.

What was not tried: adding logic to reach the size, which the requirements
rule out.
