Design review
=============

The plan was reviewed before any design work by reviewers who had no part
in it and who read only the requirements and the plan. A second reading of
the plan added cases C1 to C4. Each row gives the failing case, its
severity, the fix that is now in the specification, and the testbench run
or flow run that covers it, and its state. Testbench runs are named by
their ``+test`` argument. "Pass, run 16" means that the run passed in run
16's whole sign-off run, whose bench check runs every testbench run at
W = 8.

Findings of the first review
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 26 18 12

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - state
   * - R1
     - With columns of 32 points, a merge pass writes all eight banks in each
       cycle, so the fill stalls about 80 cycles a tile (0.76 points per
       cycle); with distinct keys the reducer starves the same way.
     - serious
     - One cycle in eight is reserved for a fill write and a reducer read,
       and the merger holds its loop in it. Fill and reducer buffer two rows.
     - ``workload`` (``FIGURE points_per_cycle``), ``distinct``
     - pass, run 16
   * - R2
     - Back-to-back 32-point columns: the next header reaches the
       interpolator about 10 cycles too late for each column.
     - serious
     - A 32-record point queue; headers go to the interpolator as they
       arrive, with two poses in flight.
     - ``columns`` (16-point columns back to back at 1.0), ``workload``
     - pass, run 16
   * - R3
     - A pose-table write in the beat after a header changes that header's
       pose, and a read and a write can meet on one word.
     - serious
     - A pose-table write waits until every earlier header has read its
       four words. The wrapper asserts that no word is read and written in
       one cycle.
     - ``pose_write`` (writes 0 to 20 beats behind the header)
     - pass, run 16
   * - R4
     - With reset through three register stages, the ports go on accepting
       and sending for up to four beats after ``rst_n`` falls.
     - serious
     - ``port_block`` forces ``pt_tready`` and ``vx_tvalid`` low from the
       first reset edge; the ports leave reset last. Data in flight is
       discarded and a cut packet ends without ``vx_tlast``.
     - ``reset``
     - pass, run 16
   * - R5
     - At W = 4, lane i queued only bank i, so banks 4 to 7 fed no queue.
     - serious for W = 4
     - Lane i serves banks i and i + 4.
     - the bench's W = 4 build (``make test-w4``)
     - pass for function (W = 4 build, ``tb/run.sh w4`` at commit 7359824); rate open, see C3
   * - R6
     - A registered ``vx_tready`` loads one more voxel after the NPU drops
       ready, and a voxel is lost.
     - serious
     - A two-entry register slice whose load enables take ``vx_tready``
       from the pin.
     - ``backpressure``
     - pass, run 16
   * - R7
     - With fixed region roles, the last tile of a frame waits for the next
       fill to close and never leaves.
     - serious
     - Each tile moves on its own; closing an empty tile does nothing.
     - ``tiles``
     - pass, run 16
   * - R8
     - Clock insertion counted against the port budgets gives up to -64 ps.
     - not a fault
     - Budgets count from the mean clock arrival; port registers are never
       gated and sit at their edge.
     - sign-off port budgets and skew at port registers (run 07: pass,
       33.8 ps); ``make check-clock-tree`` (run 07: open, a spread of
       50.2 ps among port registers against 30)
     - sign-off rule: pass, run 16 (13.4 ps at SS, limit 50); own spread: pass, run 16 (28.5 ps against 30)
   * - R9
     - Pass-through stage 1 drives about 140 um of M7, past the slew limit
       of a small flip-flop.
     - minor
     - Stage 1 is sized or buffered.
     - sign-off electrical check (run 07: open, 0.49 ns at
       ``u_passthru/north_stage[256]/D`` against 0.32 ns)
     - pass, run 16 (both stages fixed in their rows; worst signal slew 0.266 ns at SS)
   * - R9
     - The shift must stay with its tile, or the reducer compares the wrong
       key bits after an edge change.
     - minor
     - Each region keeps its tile's shift.
     - ``config``
     - pass, run 16
   * - R9
     - Writes outside a register's range were undefined.
     - minor
     - They change nothing and set an error flag.
     - ``config``
     - pass, run 16

Cases of the second reading
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 26 18 12

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - state
   * - C1
     - After a mid-column reset the DMA resumes with the rest of the column.
       Points without a header fill the queue, the next header can't pass
       them, and the block hangs.
     - serious
     - After reset the block accepts and discards point beats until the
       first header.
     - ``reset`` (mid-column reset that resumes the same column)
     - pass, run 16
   * - C2
     - With the output stalled, a fill takes the last free region while a
       closed tile waits to sort; three regions end up holding closed
       tiles and no sort can start.
     - serious
     - A closed tile waiting to sort has priority for a free region, and
       the fill never takes the last free region while one waits.
     - ``stall``
     - pass, run 16
   * - C3
     - At W = 4, six passes leave about 9 cycles for six drains, so the
       plan's 0.57 points per cycle is missed once drains are counted.
     - serious for W = 4
     - The specification requires passes to overlap at W = 4. This design
       is built at W = 8, and the W = 4 rate is not a target of it.
     - the bench's W = 4 build (``make test-w4``), ``workload``
     - open: W = 4 passes every run for function; its rate is 0.45 to 0.52
       points per cycle depending on the order of keys within a tile
       (interface specification, Rates; 0.5152 from ``tb/run.sh w4`` at
       commit 7359824), under 0.571
   * - C4
     - The header's close flag could close the tile before or after that
       column's points, and the model and RTL could share either reading.
     - serious
     - The flag closes the tile before the header's points, and a header
       with the flag and no points is the end-of-frame flush.
     - ``tiles``
     - pass, run 16

Release 1.2 plan: start flag as a metal-only ECO
------------------------------------------------

One reading of the release 1.2 plan against the released stream-out slice,
the spare-cell and scan scripts and the sign-off command's rules for an ECO
found five faults and one lesser point (L1). The plan's logic for the flag
held: the first-beat term is NOR(``in_packet``, ``readback_valid``) at the
slice's source. "ECO preview" is the ECO's sign-off run on a copy of run
16's final database (record of run 17, the ECO preview); run 18 is the
release run of 1.2 from a clean clone (record of run 18), and run 20 that
of 1.3, whose ECO adds the ``scan_en`` buffers (record of run 20).

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 26 18 12

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - state
   * - E1
     - The ECO reroutes the nets of ``in_packet``, ``readback_valid``,
       ``skid_valid`` and the port entry's load, and the frozen-layer
       check fails every changed shape on a layer that it names, so a list
       of the layers that may change fails at once.
     - serious
     - The frozen table names only the layers that must stay, V7, M8, V8
       and M9. Cells and fill are held by ``base_layers``.
     - the ECO's sign-off run, ``frozen``
     - pass, run 17 (ECO preview), run 18 (release run of 1.2) and run 20
       (release run of 1.3)
   * - E2
     - The first voxel beat after reset raises ``vx_tuser[1]``, and the
       electrical check fails a switching port whose net meets a cell other
       than a buffer or an inverter. The flow gave this port no port buffer
       because it was constant.
     - serious
     - The new port flip-flop drives the pin through its group's spare
       buffer.
     - the ECO's sign-off run, ``electrical``
     - pass, run 17 (ECO preview), run 18 (release run of 1.2) and run 20
       (release run of 1.3)
   * - E3
     - A first beat waits in the port entry while ``vx_tready`` toggles. An
       inverter, a NAND2 and an AO22 spread 30 to 40 um apart add about
       100 to 150 ps at the slow corner, where the released slice's
       registers have 41 to 62 ps from ``vx_tready``.
     - serious
     - As in the released slice, the flag's next value is worked out from
       flip-flops for ``vx_tready`` high and low, reset included, and the
       buffered ``vx_tready`` selects between them in one AO22 in the group
       nearest its input buffer.
     - the ECO's setup and hold on the ``vx_tready`` paths
     - pass, run 17 (ECO preview), run 18 (release run of 1.2) and run 20
       (release run of 1.3)
   * - E4
     - The spare-cell check fails an input off the tie net, an output with
       a load and a cleared dont_touch, so it fails every group that the
       ECO uses.
     - serious
     - The check reads the ECO's change list, holds the used cells to their
       listed connections and every other spare to the 1.1 rules, and
       reports the groups left by kind.
     - ``make check-spares`` on the ECO's database, and the fail demo
       ``eco_spares`` (one wrong pin in a copy of the change list)
     - pass, run 17 (ECO preview), run 18 (release run of 1.2) and run 20
       (release run of 1.3)
   * - E5
     - The scan tracer follows chains only through buffers, inverters, scan
       flip-flops' ``SI`` pins and the ``scan_en`` gates, and stops at the
       new flip-flops' scan multiplexers.
     - serious
     - The tracer passes through an AO22 whose select is on the ``scan_en``
       tree and whose other select is an inverter of it, and counts the
       used spare flip-flops as chain flip-flops.
     - ``make check-scan-shift`` on the ECO's netlist, and the fail demo
       ``eco_scan_select``
     - pass, run 17 (ECO preview), run 18 (release run of 1.2) and run 20
       (release run of 1.3)
   * - L1
     - The port-register spread is 28.5 ps against 30 at the slow corner,
       so a new port flip-flop on a distant leaf could break it.
     - minor
     - The port flip-flop is taken from the group whose flip-flop already
       sits on a leaf of four ``vx_tdata`` port registers.
     - ``make check-clock-tree`` on the ECO's database
     - pass, run 17 (ECO preview), run 18 (release run of 1.2) and run 20
       (release run of 1.3)
