Design review
=============

The plan was reviewed before design work by engineers who had no part in it
and were given only the requirements and the plan. They worked concrete cases
through it and reported ten faults, each with its failing case. Every fix below
is part of the specification. The last column names the testbench run
(``+test=NAME``) or the flow run that covers the finding. A high finding is
covered by a testbench run.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The kit's ``fakeram_256x64`` model ORs each write into the old word.
       Band 0 writes over an unknown array, so band 1 reads X; with a zeroed
       array a record rewritten from ones to zeros reads back ones, and a
       second calibration load reads old OR new.
     - high
     - The project's own macro model replaces the word, starts unknown and
       drives X after an idle edge; it is named as the macro's model in the
       sign-off configuration. Every word is written whole, and a calibration
       word is assembled from two register writes before one macro write.
     - ``reload`` (records from all ones to zeros across bands, three
       calibration loads with read-back), and the sign-off faults check,
       which plants the OR-write model and sees the bench fail
   * - R2
     - ``dose_ready`` low for one cycle zeros ``ready_q``, the advance loads
       0, and if every group were gated by the advance the ready register,
       the advance and ``dose_valid`` would never clock again.
     - high
     - Only pipeline groups are gated by the advance. Ready, advance,
       ``dose_valid``, macro enables and the register block clock every
       cycle or on their own enables; the input register loads on a
       transfer; hold registers load on a read with no advance.
     - ``stalls`` (seeds 1 and 2, single-cycle and long drops),
       ``registers`` (register load before any traffic)
   * - R3
     - ``rst_n`` falls during a stall. With synchronous reset behind clock
       gates, no gated register gets an edge, and after release the cut
       band's beats leave and the column count carries on.
     - high
     - Every clock-gate enable is the region's advance copy ORed with the
       region's copy of the synchronized core reset.
     - ``core_reset`` (in mid-traffic and in mid-stall, access in the first
       cycle after), the four-state run after power-up
   * - R4
     - The resampler and deconvolution copies load one word on one advance,
       so columns 4b+1 to 4b+3 are filtered with beamlet b+1's
       coefficients.
     - high
     - The coefficients pass through a delay equal to the
       resampler-to-deconvolution distance before the deconvolution copies.
       Output column c needs coverage columns c-3 to c+4.
     - ``calibration`` and ``workload`` (neighbouring beamlets with
       different coefficients, against the model)
   * - R5
     - Word 255 is read and a five-cycle stall follows. The swap releases a
       register read of the new shadow macro, which moves a shared hold
       select back to raw read data, so column 1023 takes another word or X.
     - medium
     - The macro select is registered with each pipeline read, the pipeline
       hold register follows pipeline reads only, register reads have their
       own capture register, and the swap is done for the register port at
       the first advance after the boundary read.
     - ``calibration`` with stalls, compared bit for bit with the model
   * - R6
     - After reset the stream is idle, the host loads the shadow macro,
       requests a swap and writes the next word. A write that waited for the
       swap would wait for a band boundary that never comes.
     - medium
     - A calibration access during a pending swap is acknowledged at once,
       has no effect and sets the sticky ``CAL_ERROR`` bit.
     - ``registers`` (that access with the stream idle)
   * - R7
     - A calibration write waits in the core, ``rrst_n`` pulses, and in the
       first ``rclk`` cycle after release the host reads status. The core
       performs the old write with the new address, or returns the old
       acknowledge for the read.
     - medium
     - The front end raises a request only while its synchronized
       acknowledge is low; the core copies address, data and direction when
       it takes a request and completes every access in a fixed number of
       cycles.
     - ``register_reset`` (reset in mid-access, access in the first ``rclk``
       cycle after)
   * - R8
     - If the upstream sends zeros only until the last output leaves, the
       next frame starts ``F`` columns into a band and every band of it is
       shifted.
     - medium
     - Frames are whole bands, the upstream ends a frame with one zero band,
       and the next band pushes out the last ``F`` columns. Frame-start
       zeroing follows each column's band.
     - ``frames`` (two frames back to back)
   * - R9
     - A port register behind a clock gate is clocked later than the mean
       arrival and fails the skew window at port registers.
     - medium
     - Port registers use load-enable multiplexers, not clock gates, and are
       placed at their pins.
     - sign-off clocks check (port registers within 30 ps of the mean) and
       the project's clock report, which puts the 217 port registers at
       -14.2 to +12.7 ps from the mean arrival, at the first full pass
   * - R10
     - The outline was sized from a netlist with plain flops; scan flops and
       about 1,000 SRAM hold buffers raise utilization from 54% to about
       56%.
     - medium
     - The outline is sized from the area after the scan swap with the hold
       buffers counted.
     - the floorplan check's utilization at the first full pass (53.5% as
       sized, target 54%), before the outline was frozen
