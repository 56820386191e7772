Run 54: release 3.0.1
=====================

Release 3.0.1 is commit ``154c70d``: release 3.0's layouts, signed off with
the testbench of runs 52 and 53 (fault sets in every SRAM model, the test
before the gaps and second stalls runs, ``MBIST`` read as 0 after a core
reset with the test idle, and the edges case's planted raw offsets) and the
interface description's clarified ``dose_data`` sentence. The RTL, the flow
and the constraints are those of release 3.0.

Three clean clones of it, each with its ``build`` folder a link to an empty
folder under ``/var/cache``, ran ``make release``, ``make GRADE=1200
release`` and ``make GRADE=compact release`` side by side, all with
``SIGNOFF_CORES=5``. A fourth clean clone then ran CI in a bare environment
with an empty ``HOME``, and each release checkout ran ``make [GRADE=...] -k
checks-failing``.

Results
-------

================================ ================== ================== ==================
Figure                           1.0 GHz block      1.2 GHz grade      compact derivative
================================ ================== ================== ==================
verdict with the release bars    SIGNOFF PASS, 31   SIGNOFF PASS, 31   SIGNOFF PASS, 31
                                 passed             passed             passed
lock, record, goals, faults      2, 18, 8, 11 of    2, 19, 9, 11 of    2, 19, 10, 12 of
(items passed)                   as many            as many            as many
bench, gate-level simulation     16, 24 of as many  16, 24 of as many  16, 24 of as many
mutants, all / control           29 of 30, 20 of 20 29 of 30, 20 of 20 29 of 30, 20 of 20
base                             equal to           equal to           equal to
                                 ``base_1000``      ``base_1200``      ``base_compact``
power in the throughput window   43.626 mW*         48.481 mW*         44.044 mW*
setup slack, SS, func            +40.2 ps*          +6.5 ps*           +33.2 ps*
hold slack, FF                   +5.2 ps*           +5.2 ps*           +4.0 ps*
hold buffers, SRAM inputs /      12 / 424           11 / 432           3 / 394
total
memory test time                 5,125 cycles       5,125 cycles       5,125 cycles
bad inputs that failed           54                 58                 55        
(``checks-failing``)
================================ ================== ================== ==================

Figures marked * rest on the SRAMs' typical-only view. Each base equals its
committed hash, and the 21 committed view files and the three layout
pictures equal the release builds' byte for byte (``cmp``), so the layouts
are release 3.0's. Timing, IR drop, skew and the hold buffer classes equal
run 51's. Power reads 0.002 mW more than run 51 in every level, in the same
window of the workload run (31,361.5 to 33,410.5 ns in the 1.0 GHz block).
The sign-off command takes that activity from a simulation whose memories
and variables start from random values, and the SRAM models now hold more
variables. The cause was not traced further, and every level stays under
its limit (44.346 / 49.071 / 44.315 mW).

The mutant check's default draw caught 29 of 30 and 20 of 20 in every
level. Its survivor, ``u_bank0.t_enable_q`` stuck at 1, is the one that run
53 explains. In release 3.0 the sign-off command set it aside by its rule
for unused reads.

Excerpts: ``excerpts/54_1000_release.txt``, ``54_1200_release.txt`` and
``54_compact_release.txt`` (the own checks' verdicts and the sign-off lines
of each release log).

CI
--

CI passed on the fourth clone after 925 s (``ci: passed after 925 s``), with
the sign-off command's lock, design, bench, coverage and mutant checks, the
flow through global placement and equivalence of the placed netlist in all
three levels, the reset assertion check and the early checks of the placed
DEFs. It ran beside the three ``checks-failing`` runs, which is why it took
longer than run 51's 681 s. CI passed again on a clean clone of ``afc8696``
(records and documents only since the release commit) after 833 s.

``runs/signoff.csv`` keeps run 50's recorded figures, against which the
record check of every release run passed. Both ECO rehearsals were not run
again, since the bases are release 3.0's, on which run 51 signed them off.
