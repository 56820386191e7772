Flow bring-up runs
==================

The layout scripts were brought up on the RTL at 8 lanes and then at 10,
each run from synthesis to GDS in about two minutes, and judged by the
sign-off command's timing and layout checks. Five runs decided something.

===== ======================================= =====================================================
Run   Change                                  Result
===== ======================================= =====================================================
F1    first full flow, 8 lanes                placed +30.9 ps, final +24.6 ps; the early sign-off
                                              failed on shift-mode port delays
F2    functional ports false-pathed in shift, sign-off +34.2 / +10.8 ps; clocks failed (slew at
      scan-input hold kept in func, ports     TT 79 ps on the SRAM-side registers, port skew
      buffered after stitching                52 ps); DRC failed (M6.W.2 x 49, V7.M7.EN.1 x 2)
F3    each SRAM clock given its own buffer    clocks pass
      beside the macro
F4    M5-to-M8 via arrays limited to six      DRC passes; IR drop 2.99% against the limit of 3%
      rows, 10 lanes
F5    M8 and M9 mesh pitch from 21.6 to       IR drop 1.08%; sign-off +39.8 / +9.9 ps
      10.8 um
===== ======================================= =====================================================

- F2: the M6 width markers sat where the 1.6 um M8 straps dropped their via
  stacks to M5, whose M6 landing pads grew past the 640 nm maximum width.
  Fewer rows of cuts keep the pads narrow, and F4 cleared both rules.
- F2: the clock slew and port skew failures came from the SRAM clock pins
  hanging off a shared leaf; a buffer per macro evened them out (F3).
- F4: the drop of 2.99% was a margin of 0.01 points. Halving the mesh pitch
  doubled the M9 pin shapes to 17 a rail and brought the drop to 1.08%.

Two rules of the floorplan were decided on the way: the core edges move
in steps of 2.16 um, the common multiple of the row height and the M4 track
pitch, because the first route found no access to 765 SRAM pins until the
macros, which sit flush with the core edges, lay on the M4 tracks; and the
script refuses a plan in which north and south macros face each other.
