Integration notes
=================

The channel is delivered as a flat hard macro, ``bpc_channel``, to be placed
sixteen times on the data-path ASIC, one per stripe. This page tells you what
the hand-off holds and what the chip level must provide.

Hand-off views
--------------

``make views`` writes every view into ``build/checks/views/`` from the final
layout of the same build.

======================== =====================================================
File                     Content
======================== =====================================================
``bpc_channel.gds``      layout, kit cells as instances, the SRAM macros as
                         empty cells to be filled from their own GDS
``bpc_channel.lef``      abstract with pins and obstructions
``bpc_channel_SS.lib``   timing model at SS (0.63 V, 100 C)
``bpc_channel_TT.lib``   timing model at TT
``bpc_channel_FF.lib``   timing model at FF
``bpc_channel.v``        final netlist, scan chains stitched
``bpc_channel.spef``     parasitics of the final layout
``bpc_channel.sdc``      constraints of the functional mode
======================== =====================================================

Each timing model is written in a session with only its own corner loaded,
from the constraints without the ports' driving cells, so that the driving
cell's delay is not counted into every arc.

Placement
---------

The macro is a 2:1 rectangle whose long edges run north and south, matching
the channel's stripe. Its pins lie on three edges:

========== ================================================================
Edge       Pins
========== ================================================================
west       ``cov_valid``, ``cov_data``, ``cov_ready``, from the polygon
           rasterizer, which sits beside it
east       ``dose_valid``, ``dose_data``, ``dose_ready``, towards the
           serializer by the bumps
south      ``clk``, ``rst_n``, ``rclk``, ``rrst_n``, ``reg_*``, ``scan_*``,
           ``test_mode``
========== ================================================================

Signals use M1 to M7 inside the macro. The supply pins ``VDD`` and ``VSS``
are on M9, on the macro's own mesh; connect the chip's M9 mesh or bumps to
them. Nothing of the chip's may route on M8 or M9 over the macro except that
mesh.

Timing at the boundary
----------------------

The port budgets are counted from the mean clock arrival at the registers
inside the macro, as the specification's budget table gives them. The chip
must deliver:

- ``cov_*`` inputs by 450 ps before the edge and accept ``cov_ready`` with
  450 ps of outside delay,
- ``dose_*`` outputs with 650 ps of outside delay and ``dose_ready`` by
  650 ps before the edge,
- the register port with 4 ns on either side of a 10 ns ``rclk``.

``rclk`` is asynchronous to ``clk``. Both reset pins may change at any time.
The macro synchronizes each for both edges, so they need no timing at the
chip level, and each clock must run for four edges after its reset pin
changes before the macro has entered or left reset.

Test
----

Eight scan chains run from ``scan_in[i]`` to ``scan_out[i]``: chains 0 to 6
on ``clk`` and chain 7 on ``rclk``. Hold ``test_mode`` and ``scan_en`` at 1
in shift and at 0 in function. The chain lengths and the inversion of each
chain are in ``build/flow/place/scan_chains.txt`` of the build.

Power
-----

The workload of the testbench draws about 43 mW at TT, most of it in the
seven SRAMs. Those figures rest on the SRAMs' typical-only abstract view and
are estimates.
