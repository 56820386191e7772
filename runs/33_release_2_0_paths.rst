Run 33: worst paths of release 2.0
==================================

The worst paths of each mode were last listed for release 1.2's layouts
(run 21). This run lists them for release 2.0's final layouts in both
grades, and checks where the README says the setup margins rest.

Release 2.0 is commit ``37bcd37``. Its complete builds from run 32 were
only read: the final DEF, netlist and both SPEF files of each grade were
copied into a scratch build folder under ``/var/cache``, and both copied
DEFs equal the committed base hashes::

    base hash: .../layout_1000/bpc_channel.def: 68037 components, sha256 46c747de7408f35470117e138d97f4167a8975fe1cb105110caaf430d89a0d90
    base hash: pass, equal to eco/base_1000.sha256
    base hash: .../layout_1200/bpc_channel.def: 69712 components, sha256 68dd58f619e530f2e6042f97745c6d3c6f08ccfdd96db02593e60eec181b388e
    base hash: pass, equal to eco/base_1200.sha256

A checkout of ``37bcd37`` then ran ``make report-paths`` on each copy,
with ``PATHS_DEF``, ``PATHS_SLOW_SPEF``, ``PATHS_FAST_SPEF`` and
``PATHS_DIR`` pointing at it (``GRADE=1200`` for the grade). Both passed,
in 12 s and 11 s. The report times the layout in the layout tool's timer with the
flow's own parasitics, setup at SS and hold at FF. The sign-off command
extracts its own parasitics, so its figures differ by a few picoseconds.
The stages of the worst paths come from ``report_checks -format
full_clock_expanded`` in a session of the same tool that read the same
files through ``scripts/timed_layout.tcl``. That session is not a make
target.

The excerpts are ``runs/excerpts/33_1000_paths.txt`` and
``33_1200_paths.txt``: the five worst functional paths of each check, the
worst shift path of each check, the watched groups and the main stages.

Where the margins rest
----------------------

In the 1.0 GHz block the README holds. All five worst setup paths end in
the deconvolution's product stage (``scaled_q``) of lanes 2 and 3 and
start at an edge coefficient register::

     27.1  clk    clk     g_lane[3].u_deconv.edge_coefficient_q[2]$_DFF_P_/QN      g_lane[3].u_deconv.scaled_q[10]$_DFF_P_/D

Its data path takes 901.2 ps through a chain of full adders. The
coefficient register's clock passes the weight clock gate and arrives at
257.4 ps, 45.1 ps after the capturing register's (212.3 ps), and clock
reconvergence pessimism gives 24.1 ps of that back. The sign-off command's
setup report of run 32 has the same stage in lane 2 at +31.8 ps. Hold
rests on a scan shift step inside the resampler (``upper_blend_q[4]`` to
the scan input of ``lower_blend_q[1]``), +10.3 ps here and +10.2 ps in
the sign-off report.

In the 1.2 GHz grade the README needs a correction. This report puts the
five worst setup paths on the dose outputs, from the ``dose_data_q``
registers through their output buffers to the ports::

     11.3  clk    clk     u_dose_out.dose_data_q[3]$_DFFE_PP_/QN                   dose_data[3]

The output register's clock arrives at 287.7 ps, 45.9 ps after the
register that the 650 ps output budget counts from (241.8 ps), and the
clock to output delay is 104.5 ps. ``dose_ready`` into ``ready_q`` follows
at +14.8 ps, and the kernel products at +14.7 ps. The sign-off command's
setup report of run 32 (``timing/func/SS/setup.rpt`` of its output) ranks
them differently:

========== ================================================= =====================================================
Slack (ns) Startpoint                                        Endpoint
========== ================================================= =====================================================
0.0162     ``dose_ready``                                    ``u_flow_ctrl.ready_q$_DFF_P_``
0.0171     ``g_lane[6].u_resampler.lower_left_q[2]$_DFF_P_`` ``g_lane[6].u_resampler.lower_blend_q[10]$_DFF_P_``
0.0209     ``g_lane[4].u_deconv.coefficients_q[0]$_DFF_P_``  ``g_lane[4].u_deconv.center_product_q[16]$_DFF_P_``
========== ================================================= =====================================================

No dose output is among its five worst paths of ``clk``. The grade's
setup margin therefore rests on the dose interface as a whole (the output
registers to ``dose_data`` and ``dose_ready`` into ``ready_q``) and on the
kernel products, which lie within 3.5 ps of each other here. Which of them
is worst depends on the parasitics. The +16.2 ps that the README gives is
the sign-off figure on ``dose_ready``. Hold rests on ``dose_ready`` into
``ready_q`` in both reports (+10.8 ps here, +9.3 ps in sign-off), so that
input's setup and hold leave 25.6 ps together in this report.

Against release 1.2
-------------------

Both columns come from ``make report-paths``, run 21 on release 1.2's
layouts and run 33 on release 2.0's, in ps.

=================================== ========= ========= ========= =========
Path or group                       1.0 GHz   1.0 GHz   1.2 GHz   1.2 GHz
                                    1.2       2.0       1.2       2.0
=================================== ========= ========= ========= =========
worst setup, func, SS               +22.2*    +27.1*    +2.9*     +11.3*
worst hold, func, FF                +10.7*    +10.3*    +10.3*    +10.8*
worst setup, shift, SS              +737.7    +782.8    +530.5    +621.5
worst hold, shift, FF               +11.0     +10.3     +12.7     +11.8
kernel products                     +22.2     +27.1     +13.5     +14.7
diffusion carry                     +130.8    +184.3    +78.7     +145.6
``ready_q`` to ``cov_ready``        +228.9    +191.9    +99.9     +105.9
advance copies to clock gates       +376.0    +343.4    +193.8    +263.7
transfer to macro enable registers  +201.1    +183.3    +69.3     +57.1
macro enable registers to enables   +609.8    +587.8    +437.7    +411.2
hold into macro inputs              +21.8*    +19.6*    +23.4*    +24.5*
=================================== ========= ========= ========= =========

Figures marked * rest on the SRAMs' typical-only view. Release 1.2's
worst setup path was the kernel products in the 1.0 GHz block and
``dose_ready`` in the grade, so the grade's worst path moved from the input
to the outputs of the dose interface between the two releases.

Not checked
-----------

The report times SS and FF only, with the flow's parasitics, and lists
one shift path for each check. The stages come from a session outside
make. The README's sentence on the grade's margin was not changed in this
run.
