=============
Design review
=============

The block plan was reviewed against the requirements before design work, by working concrete cases through it.
Each row below is a fault shown by a failing case, with its fix and the test or run that covers it.
Rows marked as open have no covering result yet.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The kit's models of both line-buffer RAMs OR each write into the old word. A word holding ``p = 0x000001`` written back with ``0x000002`` reads ``0x000003``, so the first output row is wrong and unwritten bits stay unknown.
     - serious
     - Own models of all three macro masters, with a plain overwrite and the kit's read timing. Read data is valid only in the cycle after a read.
     - ``ram_wrapper_tb`` (word, then its complement, at one address of each wrapper), and every bit-exact run of the top's bench
   * - 2
     - A configuration broadcast as soon as a frame's input ends reaches tile 7 while it still computes the last 17 rows, so a receiver there gets the next pass's step, a source gets the next sample, and a size change cuts the frame short. A packet right after reset can reach tile 7 before its reset ends.
     - serious
     - ``ingest`` holds a configuration beat, or a new frame, until ``egress`` has sent the previous frame's last beat, and holds ``in_ready`` low after reset until the east end has left it.
     - bench runs ``frames`` and ``stalls`` (receiver and source in the last rows, size change), ``reset_mid`` (beat offered in the first cycle after reset)
   * - 3
     - A turnover cycle between rows puts a read and a write-back on one single-port bank in the same cycle at every row start, in all eight feeders.
     - serious
     - No turnover cycle. The read ports mask columns outside the row, so the next row's first pair enters while the last pair is computed and the banks keep their phase.
     - bank assertion in ``feeder``, bench run ``widths`` (8 and 1,024 points), ``row_cycles`` of the workload
   * - 4
     - With ``out_ready`` low the chain fills and every stall enable is low. A reset then finds the gated flops without a clock edge, and up to nine column pairs leave ahead of the next frame.
     - serious
     - The slot's reset is ORed into every gate enable after the enable register, stage valid bits are ungated, and the minimum reset of 32 cycles covers the deepest gated pipeline.
     - bench run ``reset_stall``, four-state reset simulation (open)
   * - 5
     - ``fakeregfile_64x64`` (8.36 by 28 um) has no legal place in the 10 um north strip.
     - serious
     - The die grows to about 715 by 275 um and the macro is placed east of slot 7's macros.
     - the top's placed floorplan and its check
   * - 6
     - A trace link per tile plus the configuration bus is about 490 wires across the strip, against about 273 usable tracks.
     - serious
     - One record link and one configuration bus, each passed from slot to slot with a register stage.
     - the top's global route (open)
   * - 7
     - Port registers balanced to the tiles' insertion delay would miss ``trc_data``'s budget by 140 ps if budgets counted from the clock pin.
     - none as budgeted
     - Budgets count from the mean clock arrival at the top's registers. Port registers are kept near that mean, and the integration notes give the insertion delay.
     - sign-off timing of the ports in ``func`` at SS and FF (open)
   * - 8
     - A row of adjacent receivers makes two records a cycle in each tile against one record a cycle into the queue.
     - minor
     - The trace path stalls the chain without losing a record. The plan states the receiver placements at which throughput holds and what runs cost.
     - bench run ``dense`` with ``trc_ready`` toggling
   * - 9
     - Three lanes need 1,056 bits of line-buffer access a cycle where four macros give 768, and one lane takes 1,048,576 cycles before fill.
     - minor
     - ``LANES`` is 2.
     - the first synthesis's cell count
   * - 10
     - The fifteenth read port of the window has no operand. Two points of a column pair read fourteen distinct values, and the output's replaced ``p`` is the centre value that the lanes already read.
     - minor
     - The file has fourteen read ports.
     - synthesis of ``window_rf``, every bit-exact bench run
   * - 11
     - The top's drop analysis listed only the SRAM masters. With the tiles' current missing, the top's grid could meet its 2% while the drop at the tile pins exceeds the 3% total.
     - serious
     - The top's drop analysis counts each tile instance's power from the tile's own sign-off run on the workload, and fails where a tile instance has none.
     - the top's sign-off drop run (open)
