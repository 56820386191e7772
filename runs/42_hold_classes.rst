Run 42: hold buffers by class
=============================

Release 2.3 holds every level's hold buffers by class: those along the
SRAM inputs' worst hold paths at most 100, all others together at most
their released count plus 5%, and the total at most the sum. ``make
report-macro-hold`` counted only the buffers next to an SRAM pin from the
DEF (run 38), and nothing counted the rest. This run replaces that count by
a count of every hold buffer along the timing paths and measures the
release 2.2 layouts, whose figures are the "before" column of release 2.3,
and then release 2.3's layouts, the "after" column. The report and the
check are those of commit ``7cd62ee``.

What was run
------------

``scripts/hold_buffer_classes.tcl`` reads a routed layout as the hold chain
trace does: the fast libraries alone, the layout's fast parasitics and
``constraints/func.sdc``, at FF. It takes every instance that hold repair
named ``hold<N>`` and puts it in exactly one class, in this order:

1. SRAM inputs: the buffer is on the worst hold path into a timed SRAM
   input, the path that ``make report-hold-chains`` traces. A buffer is
   counted once, even where it serves several pins or both macros of the
   calibration pair.
2. Every other buffer is classed by its own worst hold path, the worst
   path through its output at FF:

   - ports, if the path starts at an input port or ends at an output port
     (the chain ends ``scan_in`` and ``scan_out`` included);
   - scan stitches, if it starts at a register and ends at the ``SI`` pin
     of a scan flop, with nothing but buffers and inverters between;
   - other register paths, if it starts at a register or SRAM and ends at
     a register, clock gate or SRAM data pin.

A buffer that lies on no hold path, whose path starts or ends anywhere
else, whose scan input is reached through logic, or that has other than
one output is undecided. The report lists each one and fails, and it fails
when the classes do not add up to the layout's count of ``hold<N>``
instances. The rule goes by the path rather than by the cell that drives
the buffer, so that a buffer behind the logic of an input port counts as a
port buffer.

``make report-macro-hold`` now runs this script and prints the classes,
the SRAM inputs' count per macro and the split by the path's ends.
``make check-hold-buffers`` runs it with the level's limits from the
Makefile (``HOLD_SRAM_MAX``, ``HOLD_OTHER_MAX``, ``HOLD_TOTAL_MAX``) and
joins ``make checks``. ``HOLD_CHAIN_DEF``, ``HOLD_CHAIN_SPEF`` and
``HOLD_CHAIN_NAME`` select the layout as for the trace. The DEF-only
``scripts/macro_hold_buffers.py`` is retired.

The check ran on release 2.2's three final layouts in their release builds
and on copies of the main build, for example::

    make GRADE=compact check-hold-buffers HOLD_CHAIN_DEF=.../compact/flow/final/bpc_channel.def \
        HOLD_CHAIN_SPEF=.../compact/flow/final/bpc_channel.fast.spef HOLD_CHAIN_NAME="release 2.2, compact derivative"

The main build's DEF and fast parasitics are byte for byte those of
release 2.2 in all three levels, and gave the same reports. Each run took
3 to 4 s. The summaries are in ``runs/excerpts/42_hold_classes.txt`` and
the closing lines in ``runs/excerpts/42_checks.txt``.

Counts by class
---------------

========================== ====== ====== ====== ====== ====== ======
Class                      1.0 GHz block 1.2 GHz grade  derivative
-------------------------- ------------- ------------- -------------
Release                    2.2    2.3    2.2    2.3    2.2    2.3
========================== ====== ====== ====== ====== ====== ======
SRAM inputs                876    24     1,173  3      937    23
scan stitches              699    710    790    812    778    794
ports                      185    206    211    229    191    193
other register paths       94     108    135    123    154    147
other classes together     978    1,024  1,136  1,164  1,123  1,134
all                        1,854  1,048  2,309  1,167  2,060  1,157
limit, SRAM inputs                100           100           100
limit, other classes              1,027         1,193         1,179
limit, all                        1,127         1,293         1,279
========================== ====== ====== ====== ====== ====== ======

The SRAM inputs' count equals the distinct buffers of the hold chain trace
in every level (runs 38 and 40), and the per-macro counts are the trace's.
No buffer was undecided, and no buffer outside the SRAM class has its worst
path into an SRAM input, out of an SRAM or into a clock gate enable or
reset.

Scan stitches are the largest class after the SRAM inputs, about 70% of
the rest. They stand ahead of the ``SI`` pins of 650, 740 and 655 of the
4,884 scan flops (4,880 in the derivative). The
functional constraints leave the ``SI`` checks on, because the library
times them whatever ``scan_en`` is, and hold repair runs in that mode.
The port class is mostly coverage data (160, 167 and 162 buffers), with
``scan_in`` (15, 17, 20), ``reg_wdata`` (7, 24, 2), ``dose_ready`` (2, 2,
3), ``cov_valid`` (1 each) and in the derivative ``reg_addr`` and
``reg_write`` (3). No output port has one. Every other register path is
register to register. With its buffers, the worst hold path through a
buffer outside the SRAM class keeps +24 to +31 ps on average at FF, so
these chains too are longer than FF needs at the final layout, as run 38
found at the SRAM inputs.

A trace of the DEF alone, not committed, followed each buffer back through
buffers and inverters to its driver and forward to its loads. Of the scan
stitches 697, 789 and 773 are driven by a register and feed nothing but
``SI`` pins. The other 2, 1 and 5 also feed functional loads, but their
worst path ends at ``SI``. Of the port buffers 148, 173 and 163 stand after
logic, and a rule by driver alone would have counted them as other
register paths.

Against the limits
------------------

``make check-hold-buffers`` fails on every release 2.2 layout, as it must
until release 2.3 is built. The SRAM inputs (876, 1,173, 937) and the
totals exceed their limits, while the other classes together (978, 1,136,
1,123) are within theirs::

    hold buffers: FAIL: SRAM inputs 876 over its limit of 100; all 1854 over its limit of 1127

``make report-macro-hold-failing check-hold-buffers-failing`` passed in
all three levels on the main build's copies, each bad input failing as it
should: the report on a DEF without the error row's SRAM (6 SRAMs, 7
expected), the check without its parasitics, and the check on a layout in
which ``scripts/rename_as_hold.py`` renamed one cell more than the total
limit as ``hold<N>``, setup repair's buffers and inverters first and
synthesis's inverters after, in the DEF and the parasitics alike. That
layout also showed the undecided stop. In the 1.0 GHz block 213 of its
242 undecided cells are in the scan enable tree, which the functional
constraints hold at 0, and the other 29 are setup repair's inverters
(``rebuffer<N>``) whose outputs drive nothing (276 and 212 plus 25 in the
grade and the derivative).

Release 2.3
-----------

The after column comes from release 2.3's final layouts, built by the flow
of commit ``8f77fed``, which is unchanged up to ``7c468e9``, the commit of
their base hashes. The DEF, netlist and parasitics of each level were
copied byte for byte into a report build, and each copy's base hash equals
the committed one (``scripts/base_hash.py --compare``). SHA-256 of the
DEFs measured:

============= ================================================================
Level         ``bpc_channel.def``
============= ================================================================
1.0 GHz block ``ed8873dd80b582dc5008b6ed5ad6dd29eaf4abd006d74078d70c564ddc01cb91``
1.2 GHz grade ``20fce49023a0a5b7007955fc20609e8503e6f10cfd50a8c7fc9bcc92cb6acae6``
derivative    ``3191942debc0af8b972850c8c71991a162391f4e9a892a4a5d0e0d561f178362``
============= ================================================================

The check ran with the same settings as on release 2.2, for example::

    make GRADE=1200 CHECKS=build/after/1200 check-hold-buffers \
        HOLD_CHAIN_DEF=<release 2.3>/1200/flow/final/bpc_channel.def \
        HOLD_CHAIN_SPEF=<release 2.3>/1200/flow/final/bpc_channel.fast.spef \
        HOLD_CHAIN_NAME="release 2.3, 1.2 GHz grade"

It passes in all three levels, and no buffer was undecided
(``excerpts/42_hold_classes_release23.txt``)::

    hold buffers: PASS, every class within its limit, 1048 hold buffers in release 2.3, 1.0 GHz block
    hold buffers: PASS, every class within its limit, 1167 hold buffers in release 2.3, 1.2 GHz grade
    hold buffers: PASS, every class within its limit, 1157 hold buffers in release 2.3, compact derivative

The SRAM class falls from 876, 1,173 and 937 buffers to 24, 3 and 23, and
the totals by 43%, 49% and 44%. The hold chain trace on the same layouts
marks none of the remaining SRAM buffers as needed at FF: the worst slack
without them is +7.5 ps (``u_bank2`` ``addr_in[1]``, 1.0 GHz block),
+21.7 ps (grade) and +11.9 ps (derivative), above the 5 ps repair margin.
The stage that placed them was not traced.

The other classes grow by 46, 28 and 11 buffers (4.7%, 2.5% and 1.0%),
which leaves 3, 29 and 45 buffers under their limits. In the 1.0 GHz
block the scan stitches add 11, the ports 21 (coverage data 11,
``reg_wdata`` 8) and the other register paths 14. In the
grade the scan stitches add 22 and the ports 18 (coverage data 13), and
the other register paths lose 12. In the derivative the scan stitches add
16, the ports 2, and the other register paths lose 7. The registers' late
mean clock arrival at FF is 9.2, 15.6 and 3.5 ps later than in release 2.2
(141.6, 148.4 and 150.1 ps, from the hold chain trace). The input ports'
hold is counted against that arrival, which fits the larger port class in
the 1.0 GHz block and the grade, but the rise was not traced path by path.

``make report-macro-hold-failing check-hold-buffers-failing`` with the same
variables passed in all three levels on the release 2.3 copies, each bad
input failing as it should. The renamed layouts held 2,176, 2,461 and 2,437
hold buffers against totals of 1,127, 1,293 and 1,279.

Not run
-------

The targets ran only with ``HOLD_CHAIN_DEF`` and ``HOLD_CHAIN_SPEF``
pointing at the final layouts. ``make checks`` and ``make checks-failing``
were not run as wholes, and the default layout, which make would rebuild
first, was not used. Release 2.3 was measured on copies of its final
layouts, not in a build current with its checkout. The report uses the
flow's own parasitics, whose fast and slow files are identical in these
builds, not those that the sign-off command extracts. Each buffer outside
the SRAM class is classed by its worst path only, so a buffer that also
serves a path of another class is not seen there. Scan shift mode was not
analysed. The length of the chains against their need, and the 29 and 25
setup repair inverters without a load in the 1.0 GHz block and the
derivative, were not followed up.
