Run 14: release 1.0
===================

Release 1.0 is commit ``a98a6a3``. Releases are named by commit; the
repository carries no tags. Its design and layout
scripts are those of run 13 (``e10a47d``); the commits between changed only
documents, run records and the layout picture.

A fresh clone of ``a98a6a3``, beside the locked limits and with an empty
build folder, ran ``make release`` (the layout, the hand-off views, the
picture and the own checks, then the sign-off command with its release
bars) in 16 minutes 49 seconds at 8 cores::

    PASS  rebuilt      5 of 5 items passed
    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed
    PASS  drc          3 of 3 items passed
    PASS  record       16 of 16 items passed
    SIGNOFF PASS bpc_channel: 31 passed; not applicable: frozen, antenna,
    levels

The report marks the run as a release, and nothing was pending. The record
check compared every figure with run 13's and found them equal, so the
layout rebuilt exactly from the committed files. The rebuilt check found the
committed abstract, timing models and chain description equal to the ones
just built. The own checks passed on the same build before the sign-off
command ran, the views check included (``runs/excerpts/14_own_checks.txt``).

=========================== ============ ============
Figure                      Run 13       Run 14
=========================== ============ ============
setup slack, SS (func)      +28.8 ps     +28.8 ps
hold slack, FF (func)       +10.3 ps     +10.3 ps
port register skew, SS      11.5 ps      11.5 ps
synthesized cells           24,356       24,356
placed cells                27,728       27,728
utilization                 54.9%        54.9%
IR drop (worst rail)        1.25%        1.25%
power (workload, TT)        43.4 mW      43.4 mW
=========================== ============ ============

The worst paths are those of run 13 (``runs/13_closing_signoff.rst``): a
kernel product at +28.8 ps for setup, a window shift register at +10.3 ps
for hold. The verdict lines and the worst paths of each mode are in
``runs/excerpts/14_release.txt``.

What the release bars leave as notes, not failures:

- DRC ran on 40 of the die's 200 windows; the others are unchecked.
- The rtl check's comparison of the final netlist with the RTL rests on
  20,000 random cycles for 737 of 16,026 compare points, the deconvolution's
  product registers among them, rather than on a proof. The check counts
  that as a pass; the equiv check passed as well.
- Power, IR drop and slack on paths through the SRAMs rest on their
  typical-only view and are estimates.
- One set of extraction rules serves every corner.
