Vyatka-DFU interface
====================

The block has three AXI4-Stream ports on ``core_clk``, a request and acknowledge register port on ``reg_clk``, and scan ports. This document gives what is seen at the ports and registers, fully enough to verify the block from them.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 12 50

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 1.2 GHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``reg_clk``
     - in
     - 1
     -
     - register-port clock, 200 MHz, asynchronous to ``core_clk``
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - register-port reset, active low
   * - ``flood_tvalid``, ``flood_tready``
     - in, out
     - 1, 1
     - core
     - flood pixel handshake
   * - ``flood_tdata``
     - in
     - 32
     - core
     - pixel: depth [15:0] in 0.25 mm, amplitude [27:16], confidence [31:28]
   * - ``flood_tuser``, ``flood_tlast``
     - in
     - 1, 1
     - core
     - start of frame, end of line
   * - ``spot_tvalid``, ``spot_tready``
     - in, out
     - 1, 1
     - core
     - spot handshake
   * - ``spot_tdata``
     - in
     - 32
     - core
     - spot depth [15:0], spot confidence [19:16], other bits ignored
   * - ``spot_tuser``, ``spot_tlast``
     - in
     - 1, 1
     - core
     - first spot (entry 0), last spot
   * - ``depth_tvalid``, ``depth_tready``
     - out, in
     - 1, 1
     - core
     - corrected pixel handshake
   * - ``depth_tdata``
     - out
     - 32
     - core
     - corrected pixel, same layout as ``flood_tdata``
   * - ``depth_tuser``, ``depth_tlast``
     - out
     - 1, 1
     - core
     - copied from the input pixel
   * - ``reg_req``, ``reg_we``
     - in
     - 1, 1
     - reg
     - request, write
   * - ``reg_addr``
     - in
     - 12
     - reg
     - word address
   * - ``reg_wdata``, ``reg_rdata``
     - in, out
     - 32, 32
     - reg
     - write and read data
   * - ``reg_ack``
     - out
     - 1
     - reg
     - the transfer completes in the cycle in which it is high
   * - ``reg_irq``
     - out
     - 1
     - reg
     - interrupt, level, high while any enabled status bit is set
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - core or reg
     - scan chains

Every stream port is registered. Each input stream enters a two-entry skid buffer whose ``tready`` comes from a flop, and the output stream leaves a register slice. No path runs from one port to another within a cycle, so back-pressure on ``depth_tready`` reaches ``flood_tready`` one cycle later at the earliest. Every ``core_clk`` output has 415 ps of output delay, the stream inputs have 330 ps and ``depth_tready`` 415 ps of input delay, and the register port has 2.25 ns each way.

Streams
-------

A flood pixel is accepted when ``flood_tvalid`` and ``flood_tready`` are both high. The block takes a pixel only when the apply lane and the spot sampler can both accept it, so ``flood_tready`` falls when the output is stalled or when the spot FIFO fills. The corrected pixel of every accepted pixel leaves in order, with ``tuser`` and ``tlast`` copied from the input. With ``flood_tvalid`` and ``depth_tready`` held high, one frame of 307,200 pixels takes at most 307,264 cycles from its first pixel accepted to its last corrected pixel accepted. A frame cut short by the next ``tuser`` still hands its 1,271 nodes to the clusters as aborted nodes, each in at most one node interval (48 cycles) of a cluster, and at most two frames are in the band at once. A frame's first pixel therefore waits in the flood input while the frame before the current one still has nodes to hand out, and the frame after a cut frame waits for that frame's nodes before its own spots are accumulated. Since the flood input's skid holds two pixels, a frame's first pixel can be accepted while the single pixel of a cut frame still waits ahead of it. That frame then waits for up to three hand-outs of 1,271 nodes: the older frame's, before the cut pixel ahead of it can start; the next one's, before its own first pixel can start; and the last cut frame's, before its spots are accumulated. A frame that follows one or more cut frames takes at most 307,264 + 3 x 1,271 x 48 / CLUSTERS cycles, 398,776 with two clusters, 490,288 with one and 368,272 with three.

Spot words are written into the dot table in table order. ``spot_tuser`` sets the entry counter to 0, each word advances it, and the word after a word with ``spot_tlast`` is written to entry 0. Words beyond entry 1,023 are discarded and counted as format errors. ``spot_tready`` falls on the edge that accepts the first pixel of a flood frame and stays low to its last pixel, and it is low during a reset and the start-up sweep. A spot word accepted on the same edge as a frame's first pixel is written into the table before that frame samples it, so that frame is the first to use it.

The frame rules for malformed flood frames (a short line, a missing or early start of frame) are given in the specification, section Frame rules.

Register port
-------------

A transfer starts when ``reg_req`` rises. ``reg_we``, ``reg_addr`` and ``reg_wdata`` must stay stable, and ``reg_req`` high, until the cycle in which ``reg_ack`` is high, and ``reg_req`` must be low for at least one cycle after it. ``reg_rdata`` is valid in the cycle with ``reg_ack``. An access to a register in the ``core_clk`` domain crosses to that domain and back, so it takes several ``reg_clk`` cycles. Accesses to the dot table and the correction store also wait for the memory.

Register map
------------

Addresses are word addresses. Unmapped addresses read 0, ignore writes and are acknowledged.

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 12 52

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x000
     - ID
     - RO
     - 0x56444655
     - block identifier, in the ``reg_clk`` domain
   * - 0x001
     - CONTROL
     - RW
     - 0x1
     - bit 0 update_enable: solved nodes are stored only while it is 1
   * - 0x002
     - STATUS
     - RO, W1C
     - 0
     - bit 0 frame_done (pixel (639, 479) accepted, so a frame cut short by the next ``tuser`` does not set it), bit 1 solve_done (every node of a frame handed out and every cluster idle), bit 2 format_error
   * - 0x003
     - IRQ_ENABLE
     - RW
     - 0
     - bits 2:0 enable the STATUS bits onto ``reg_irq``
   * - 0x004
     - DOT_COUNT
     - RW
     - 0
     - bits 10:0, number of active dot-table entries, 0 to 1,024. A value above 1,024 reads back as written and acts as 1,024
   * - 0x005
     - LAMBDA
     - RW
     - 0x44100000
     - FP32 variance in units^2 per unit weight. LAMBDA times the node's weight (A00) is added to the z diagonal entry (576.0)
   * - 0x006
     - PIVOT_MIN
     - RW
     - 0x3F800000
     - FP32 least pivot (1.0)
   * - 0x007
     - SLOPE_LAMBDA
     - RW
     - 0x44800000
     - FP32 regularization added to the U and V diagonal entries (1024.0)
   * - 0x009
     - MIN_SPOTS
     - RW
     - 0x6
     - releases 1.3 and later: bits 3:0, a node with fewer spots is kept (specification, section Spot minimum). In releases 1.0 to 1.2 the address is unmapped and the minimum is six
   * - 0x010
     - FRAMES
     - RO
     - 0
     - flood frames started
   * - 0x011
     - FORMAT_ERRORS
     - RO
     - 0
     - frame-rule violations, at most one per pixel, and discarded spot words
   * - 0x012
     - SPOTS_ACCEPTED
     - RO
     - 0
     - spots passed to the accumulator
   * - 0x013
     - SPOTS_DROPPED
     - RO
     - 0
     - dots dropped by the sampler
   * - 0x014
     - NODES_STORED
     - RO
     - 0
     - nodes whose coefficients were written
   * - 0x015
     - NODES_SPARSE
     - RO
     - 0
     - nodes kept for fewer spots than MIN_SPOTS (six in releases 1.0 to 1.2)
   * - 0x016
     - NODES_SATURATED
     - RO
     - 0
     - nodes kept for a saturated moment, or for a saturated coefficient when no pivot failed
   * - 0x017
     - NODES_PIVOT
     - RO
     - 0
     - nodes kept for a pivot below PIVOT_MIN or not a number. While MIN_SPOTS is 0 a node with no spots counts here, because its first pivot (A00) is 0 and the others are not a number. With PIVOT_MIN a NaN every pivot fails, so every node that is not aborted, sparse or saturated in a moment counts here
   * - 0x018
     - NODES_ABORTED
     - RO
     - 0
     - nodes of aborted frames
   * - 0x019
     - SPOTS_OUT_OF_RANGE
     - RO
     - 0
     - node updates with W not zero skipped for abs(z) above 8,191
   * - 0x020 + 2k
     - BURST_CYCLES k
     - RO
     - 0
     - cluster k: sum over bursts of the cycles from the first to the last retirement
   * - 0x021 + 2k
     - BURST_RETIRES k
     - RO
     - 0
     - cluster k: sum over bursts of the retirements less one
   * - 0x040
     - CS_INDEX
     - RW
     - 0
     - bits 10:0, node index n = 41 r + c for the correction-store window. With an index from 1,271 to 2,047, CS_LO and CS_HI read 0 and a write to them changes no word
   * - 0x041
     - CS_LO
     - RW
     - 0
     - {b, a'} of node CS_INDEX
   * - 0x042
     - CS_HI
     - RW
     - 0
     - {e, c} of node CS_INDEX
   * - 0x800 + 2i
     - DOT_LO i
     - RW
     - undefined after power-up
     - dot entry i, position: x [9:0], y [24:16]
   * - 0x801 + 2i
     - DOT_HI i
     - RW
     - undefined after power-up
     - dot entry i, spot depth [15:0], spot confidence [19:16]. A spot word writes bits 31:20 as 0

Bits that a register does not list read 0 and ignore writes, while DOT_LO and DOT_HI store all 32 bits as written. Counters are 32 bits and wrap. BURST registers of clusters that do not exist read 0. The testbench computes node_cycles as the sum of BURST_CYCLES over the sum of BURST_RETIRES, rounded up.

A write to CS_LO or DOT_LO is held on the core side of the register crossing, which only a core reset clears. The write to CS_HI or DOT_HI then writes the whole 64-bit word, the held low half with the new high half, in one memory write. A read of either half reads the word from the memory.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Meeting
     - Outcome
   * - Register write of a correction word and a solver write of the same node
     - both are whole-word writes, so the later one stands in full. Which is later is free: it follows the arbitration order in the cycle they meet (the solver before the register port). No mix of the two words is ever stored.
   * - Spot-depth write and a calibration write (DOT_HI) to the same dot entry
     - the spot stream's write reads the word, merges the high half and writes it back while holding the macro, so the register write lands before the read or after the write. The stored word is either the calibration word with the new spot depth merged in, or the calibration word alone if it came last.
   * - Register access to the dot table during a flood frame
     - allowed. The sampler has priority, so the acknowledge is delayed.
   * - Register access to the correction store during a frame
     - allowed, with the apply lane and the solvers first. A coefficient written between frames is used from the next frame's first pixel, because the apply lane fetches a frame's first nodes again when the frame starts. Within a frame the lane fetches node columns ahead of the pixels, so a coefficient written then is used by every pixel whose node column is fetched after the write, and at the latest from the second line after the write.
   * - Register read of a correction word's two halves while the solvers run
     - each half is read from the memory by its own access, so a solver write to that node between the two reads gives halves of two different words. A consistent word is read between frames or with CONTROL.update_enable at 0.
   * - Register write to the dot table during a flood frame
     - the sampler reads up to five entries ahead of the pixels, so a write to one of those entries may or may not be seen by that frame. Calibration writes belong between frames.
   * - Spot stream during a flood frame
     - held off: ``spot_tready`` stays low until the frame's last pixel.
   * - DOT_COUNT, LAMBDA, SLOPE_LAMBDA or PIVOT_MIN changed mid-frame
     - DOT_COUNT is read by the sampler at a frame's first pixel, so a change in mid-frame acts from the next frame; LAMBDA, SLOPE_LAMBDA and PIVOT_MIN are taken at once, by the next node to start its solve.
   * - MIN_SPOTS changed mid-frame (release 1.3)
     - taken by each cluster from the first node that it prefetches after the write. The node already waiting in each cluster's prefetch buffer was judged with the old value, and which node that is does not show at the ports, so one node of each cluster, not the same in both, may use either value. Nodes are handed out in index order, and every node before the switch uses the old value. A write between STATUS.solve_done and the next frame's first pixel applies to every node of that frame.

Resets
------

Each reset input is synchronized by two flops in its own domain and then acts as a synchronous reset. The core reset takes effect three ``core_clk`` edges after ``core_rst_n`` falls (two synchronizer flops and one fan-out register) and ends three edges after it rises. The register-port reset takes effect and ends two ``reg_clk`` edges after its input changes.

.. list-table::
   :header-rows: 1
   :widths: 18 16 66

   * - Reset
     - Minimum length
     - Effect
   * - ``core_rst_n`` alone
     - 2 ``core_clk`` cycles
     - clears every control flop of the core, the core side of the register crossing, the core registers and counters, the LO holding registers and CS_INDEX. Data in flight is lost. The start-up sweep then zeroes the correction store and the moment banks in 256 cycles, while the dot table is not swept and keeps its contents. ``flood_tready`` and ``spot_tready`` are low and ``depth_tvalid`` is low from the first cycle of the reset until one cycle after the sweep. ``depth_tuser`` and ``depth_tlast`` are 0 from the reset until the first corrected pixel, while ``depth_tdata`` holds no defined value until then. A register-port access to a core register or memory waits, with ``reg_ack`` withheld, and is performed on the reset state after the sweep. ID answers throughout.
   * - ``reg_rst_n`` alone
     - 5 ``reg_clk`` cycles
     - clears only the ``reg_clk`` side of the register port (the request to the core, ``reg_ack``, ``reg_rdata`` and ``reg_irq``). The registers, CS_INDEX and the LO holding registers keep their values. The master must drop ``reg_req``. An access that had already crossed is completed by the core without an acknowledge. A new access may start in the first cycle after the reset ends.
   * - both
     - each its own
     - as each alone. The access is abandoned and the core is reset.

The register-port length follows from the crossing. While ``reg_rst_n`` is low the request is withdrawn. The core sees the request fall within three ``core_clk`` edges (2.5 ns) and drops its acknowledge one edge later (3.3 ns in all). An acknowledge raised just before that reaches the register side within three ``reg_clk`` edges (15 ns). The register side must stay in reset for ceil(18.3 / 5) = 4 cycles, and the synchronizer turns an input of N cycles into at least N - 1 cycles of reset, which gives 5. With other clock periods the rule is 1 + 3 + ceil(4 Tcore / Treg) ``reg_clk`` cycles, 8 with both clocks at 100 MHz. The core needs no flush term, because every control flop of the core clears in one cycle of reset and the datapath pipelines carry no state of their own. Two cycles of ``core_rst_n`` always hold one clean edge, which gives at least one cycle of reset.

If a core reset cuts the acknowledge of an access before the register side has seen it (a window of about one ``reg_clk`` cycle), the access is performed a second time after the sweep. A repeated CS_HI or DOT_HI write then commits its high half with the cleared low holding register, so an access pair that a core reset met must be repeated from its low half.

Interrupt
---------

``reg_irq`` is high while any STATUS bit whose IRQ_ENABLE bit is set is 1. It follows a status change within two ``core_clk`` and three ``reg_clk`` cycles. A write of 1 to a STATUS bit clears it, and an event in the same cycle as the clear leaves the bit set.
