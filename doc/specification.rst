Slice-loss concealment engine
=============================

``slice_conceal`` sits in a drone video-link receiver between the reconstruction core (north) and the frame-store controller (south). It learns from the link depacketizer which slices of each picture arrived and which were lost, derives a motion vector for every lost macroblock from the previous picture's motion field, and writes a motion-compensated copy of the previous picture over the hole. It also follows how damage spreads through inter prediction and reports each picture's damaged macroblock count to the display engine, so that the link can ask for an intra refresh.

Pictures are 1280 x 720, 4:2:0 (80 x 45 = 3,600 macroblocks), constrained baseline H.264, with display order equal to decode order. The block is built flat in IHP SG13G2 as one level at 120 MHz. Every unit talks to units at the far end of the strip, so a partition would add boundary budgets and save nothing at 32,000 cells.

What is seen at the ports and registers is specified in the interface note (Interface of slice_conceal). This document gives the plan behind it: clocks, units, floorplan, timing and test structures.

Targets
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Target
   * - Core clock ``clk``
     - 120 MHz (8.333 ns)
   * - Register port clock ``clk_cfg``
     - 50 MHz, asynchronous to ``clk``
   * - Scan shift
     - 25 MHz on both clocks
   * - Setup uncertainty
     - 250 ps
   * - Hold uncertainty
     - 40 ps base revision, 60 ps after the ECO
   * - Maximum transition on core nets
     - 1.5 ns base revision, 1.0 ns after the ECO
   * - Hold buffers
     - under 8% of cell area
   * - Port budgets (outside the block)
     - motion field 3.3 ns, AXI4 3.8 ns, tokens and release 4.6 ns, register port 8 ns of 20 ns
   * - Corners
     - setup at slow (1.08 V, 125 C), hold at slow and fast (1.32 V, -40 C), 5% OCV
   * - Outline (fixed at RTL freeze)
     - die 4,324.80 x 1,092.42 um; core 4,305.60 x 1,077.30 um at (9.60, 7.56), a 4:1 strip at 52% placed utilization
   * - Routing
     - signals on Metal1 to Metal5, grid on Metal5 and TopMetal1, TopMetal2 left to the chip
   * - Static IR drop
     - 3% per rail
   * - Throughput
     - one concealed macroblock per 64 cycles; a wholly lost picture in under 2 ms
   * - Latency
     - concealment vector at most 13 cycles after scheduling; one map update every 4 cycles

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional period
     - Shift period
     - Clocks
   * - ``clk``
     - 8.333 ns
     - 40 ns
     - everything but the register port handshake
   * - ``clk_cfg``
     - 20 ns
     - 40 ns
     - the register port handshake (``register_port``, ``clk_cfg`` side)

``rst_n`` resets the ``clk`` domain and ``rst_cfg_n`` the ``clk_cfg`` domain. Each asserts asynchronously and releases through a ``reset_sync`` wrapper, which ``test_mode`` bypasses so that scan controls the reset. Either can be asserted alone, with the outcome given in the interface note.

There are two modes: ``func`` (``scan_en`` = 0, ``test_mode`` = 0) and ``shift`` (both 1). There is no divided clock and no other mode.

The register port crossing
~~~~~~~~~~~~~~~~~~~~~~~~~~

The ``clk_cfg`` side owns the four-phase handshake with the processor in a small state machine. It takes a request, captures address, direction and data, and raises an internal request level that crosses to ``clk`` through a ``sync_2ff``. The ``clk`` side performs the access, loads the read data into a register without reset, and raises an acknowledge level that crosses back through a ``sync_2ff``. Address and write data cross as held data qualified by the synchronized request, and the read data crosses back qualified by the synchronized acknowledge. The ``clk_cfg`` side drives ``cfg_ack`` only for a request that it took, and raises the internal request for the next access only once the returned acknowledge of the last one has fallen. The read-data register has no reset, so the crossing never carries a value that a reset wrote mid-transfer.

The crossing delays are bounded in the constraints by ``set_max_delay`` of one ``clk`` period on the held data, which is stable for at least two destination cycles before its qualifier arrives.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Job
     - Storage
   * - ``slice_tracker``
     - tokens, two picture slots, missing ranges, display-order scheduling, row deadlines
     - 2 x 32 ranges in flops
   * - ``motion_field_store``
     - eight ``sram_512x64`` banks, vector normalization, read priority, write-back of concealed entries
     - 8 x 512 x 64
   * - ``vector_extrapolator``
     - 3 x 3 neighbourhood, component medians, footprint clamp
     - flops
   * - ``conceal_datapath``
     - ``fetch_unit``, ``reference_aligner``, ``LANES`` x ``bilinear_lane``, ``write_unit``
     - flops
   * - ``propagation_map``
     - two bits per macroblock for four pictures, counts
     - 4 x 256 x 32
   * - ``release_unit``
     - picture completion, release token, display start
     - flops
   * - ``register_file``, ``register_port``
     - control, status and counters; four-phase handshake
     - flops
   * - wrappers
     - ``sram_512x64``, ``sram_256x32``, ``clock_gate``, ``sync_2ff``, ``reset_sync``, ``pipeline_register``
     -

Slice tracker
~~~~~~~~~~~~~

Tokens of a picture arrive in decode order. Each of the two picture slots keeps a frontier and a queue of up to 32 missing ranges in raster order, merged as they are added. The rules for gaps, late parts, closing, tags and the start after reset are given in the interface note under slice tracking.

The scheduler hands missing macroblocks to the extrapolator one at a time, in raster order, oldest picture first, and only for the head picture (the oldest unreleased one). Macroblocks of picture X wait until X - 1 is released, because their vectors and reference pixels come from X - 1. The tracker counts the missing macroblocks that it has added and the concealment completions that the map reports, and declares the head picture complete when it is closed and the two counts agree.

Each slot also keeps the settings that its picture opened with: the size, the stride, the deadline settings, and the luma and chroma bases of the picture's own buffer and of the buffer that it reads. The other units take the head picture's copy, never the registers. The map takes the size when it starts a new head, and the store keeps the width with each entry that it divides, because those stages can still hold the old picture's work after the head has moved.

Row deadlines are timed from the display engine's start pulse for each picture (``rel_start``). An earlier plan ran a free timer from the first picture, which drifts against the encoder's own clock until every row is declared missing. With the start pulse the deadlines follow the display's actual reading. The tracker keeps a free-running cycle count, the time and tag of the last two start pulses that it keeps (interface note, Row deadlines), and for the open picture the next row to be checked and its declaration time, advanced by ``ROW_TIME`` each row.

Motion-field store
~~~~~~~~~~~~~~~~~~

Bank b holds macroblock rows r with r mod 8 = b. A 64-bit word holds two horizontally adjacent macroblocks, the even column in bits 31:0. Picture slot s (tag mod 2) occupies words 256 s to 256 s + 239, with 40 words per row of banks, so the word address is ``256 s + 40 (r div 8) + (c div 2)``. Writes use the bit mask, so no write needs a read. Each stored entry has the format of the motion-field entry's low 32 bits, with the vector divided by the reference distance.

The division is a reciprocal table ``R[d] = floor(16384 / d + 1/2)`` and one multiplier per component, ``v' = (v R[d] + 8192) >>> 14``, in a two-stage pipeline. Concealed entries from the extrapolator are written back with distance 1 and the concealed flag.

Each bank has its own input register stage next to the macro, so that the SRAM inputs see short wires, and its own output register at the macro's pins, because the read access takes 6.4 ns at the slow corner. Extrapolation reads have fixed priority over writes. Entries are taken at most once every four cycles, which is the map's rate, and each taken entry is passed on unscaled to the map.

Vector extrapolator
~~~~~~~~~~~~~~~~~~~

For macroblock (c, r) of X the extrapolator reads rows r - 1, r and r + 1 of X - 1 from three consecutive banks, two words per bank on two successive cycles (columns c - 1, c, c + 1 span two words). Intra neighbours count as a zero vector, and neighbours outside the picture take the co-located entry. The horizontal and vertical components each go through a median-of-9 network (19 compare-exchange steps in three pipeline stages). The displaced position is clamped into the picture and the fetch request is formed. For a picture without predecessor no read is issued and the request asks for mid-grey.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step
   * - 0
     - macroblock scheduled by the tracker
   * - 1
     - request at the extrapolator (after the tracker's output stage)
   * - 2
     - bank and word addresses in the extrapolator's register
   * - 3
     - addresses at the bank input registers
   * - 4, 5
     - two SRAM reads in each of three banks
   * - 5, 6
     - read data at the bank output registers, then at the extrapolator
   * - 7
     - neighbourhood assembled
   * - 8 to 10
     - median networks
   * - 11
     - clamp and fetch request
   * - 12
     - vector ready (``fetch_valid``)

Twelve cycles against the 13 allowed. The bank address and read-data buses are single-cycle crossings between a register at the extrapolator and a register at the macro. The farthest bank pin is about 2.3 mm from the extrapolator, and a buffered wire of that length takes about 1.7 ns at the slow corner, so no further stage is needed. The request for macroblock n + 1 is taken while the data for n is still arriving, so fetches overlap. The extrapolator counts each request's latency and keeps the largest in ``VECTOR_LATENCY_MAX``.

Concealment datapath
~~~~~~~~~~~~~~~~~~~~

For each concealed macroblock the fetch unit reads 17 luma rows and 9 chroma rows, two 16-byte beats each, as 2-beat bursts that never cross a 4 KB boundary (a pair that would is split into two single beats). That is 52 read beats a macroblock. The aligner picks the 17 (luma) or 18 (chroma) bytes of each row out of its two beats and keeps two aligned rows. Each lane computes one output sample from its 2 x 2 neighbours with 3-bit fractional weights. Sixteen lanes give one 16-byte output row per cycle, twice what the read port delivers, so eight lanes would still keep up. The write unit sends 24 single-beat writes a macroblock and counts the write responses; when all 24 are in, it sends a concealment mark to the map.

The engine keeps up to 32 read beats outstanding, so the read port streams at one beat a cycle for a frame-store latency of up to 32 cycles. 52 beats and the burst gaps give about 56 cycles a macroblock against the 64 allowed, and a wholly lost picture takes at most 3,600 x 64 / 120 MHz = 1.92 ms.

Propagation map
~~~~~~~~~~~~~~~

Macro k holds the picture with tag mod 4 = k. A word holds a tile of 16 macroblocks, 8 columns by 2 rows, two bits each (macroblock (c, r) at bits ``2 (8 (r mod 2) + c mod 8)``), so the word address is ``10 (r div 2) + (c div 8)`` and a picture takes 230 words.

For each decoded entry the map takes the reference footprint that the reconstruction core's luma interpolation reads: the displaced 16 x 16 block, widened by 2 samples before and 3 after in each direction whose vector has a fraction (21 samples, as the 6-tap filter needs), clamped into the picture. That covers up to 3 x 3 macroblocks, and any 3 x 3 window touches at most 2 x 2 tiles, so the map reads at most four words in four cycles from the reference picture's macro. The tiling is what keeps the rate at one update every four cycles; a row-major map would need up to six reads.

The head picture's word is read, modified and written through a one-word write-back buffer, so neighbours that update the same word back to back merge in the buffer without a stall. Concealment marks use the port cycles that a decoded update leaves free and merge into the buffer when they name its word.

Only the head picture takes updates. A 230-bit vector marks which of its words have been written since it became the head; the first read of an unmarked word reads as all zero, so no clearing sweep is needed, and the vector is cleared in one cycle when a new picture becomes the head and by ``rst_n``. Each macro has a register with the tag that it holds and a valid bit, cleared by ``rst_n`` and, for the other three macros, when a first picture becomes the head. A reference lookup finds its picture only where the tag matches and the bit is set.

A concealment mark sets state 3 whatever the old state. A macroblock decoded from clean references before its slice was reported lost would otherwise stay clean although its pixels were overwritten. The damaged count grows unless the old state was already 2 or 3, and the final count grows only from state 0.

Release
~~~~~~~

The release unit offers the token for the head picture once the tracker reports it complete and the map's final count for that tag equals the picture size. The handshake on ``rel_ready`` releases the picture: the tracker advances the head, the map starts the next picture, and ``PICTURES_RELEASED`` counts.

Register port and register file
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The registers live in the ``clk`` domain. ``CONTROL.ENABLE`` is cleared by ``rst_n``; until software sets it, every token is dropped and no frame-store transfer is issued, so a restart never writes through bases that have not been programmed. Counters take one event per cycle from each source; a write loads its value and an event in the same cycle is added on top.

Unit boundaries
---------------

All signals are on ``clk`` and active high. Valid/ready pairs follow the port rule. Column and row are ``[6:0]`` and ``[5:0]``, tags ``[3:0]``. Buses that cross more than about 1.5 mm pass a ``pipeline_register`` (a two-entry buffer with registered ready) in ``slice_conceal``: scheduled macroblocks from the tracker, entries from the store to the map, marks from the datapath to the map, and the map's counts to the release unit.

.. list-table::
   :header-rows: 1

   * - From, to
     - Signals
     - Meaning
   * - ``register_port`` to ``register_file``
     - ``reg_access``, ``reg_write``, ``reg_address[15:0]``, ``reg_write_data[31:0]``
     - one access, a one-cycle pulse
   * - ``register_file`` to ``register_port``
     - ``reg_read_data[31:0]``
     - valid in the cycle after ``reg_access``
   * - ``register_file`` to tracker
     - ``reg_enable``, ``reg_pic_width[6:0]``, ``reg_pic_height[5:0]``, ``reg_stride[11:0]`` (16-byte units), ``reg_luma_base[111:0]`` and ``reg_chroma_base[111:0]`` (four 28-bit bases of 16-byte units, buffer k at bits 28k + 27 to 28k), ``reg_display_delay[23:0]``, ``reg_row_time[19:0]``, ``reg_lead[19:0]``
     - settings
   * - units to ``register_file``
     - ``event_released``, ``event_token_dropped``, ``event_tag_error``, ``event_format_error``, ``event_entry_discarded``, ``event_entry_ignored``, ``event_late_conceal``, ``event_read_error``, ``event_write_error``, ``event_concealed``, ``event_deadline_row``; ``status[15:0]``; ``vector_latency_max[7:0]``
     - one-cycle pulses, each counted once
   * - ``slice_tracker`` to ``vector_extrapolator``
     - ``sched_valid``, ``sched_ready``, ``sched_tag``, ``sched_col``, ``sched_row``, ``sched_first``
     - one missing macroblock; ``sched_first`` when its picture has no predecessor
   * - ``slice_tracker`` to store, map and release
     - ``head_valid``, ``head_tag``, ``head_first``, ``head_decoded[11:0]``, ``head_start``, ``head_complete``, ``head_concealed[11:0]``, ``head_flags[3:0]``
     - the head picture; ``head_decoded`` counts its macroblocks below the frontier that are not missing; ``head_start`` pulses once when a picture becomes the head; flags are late, no reference, bus error, dropped (bits 0 to 3)
   * - ``slice_tracker`` to store, extrapolator, datapath, map and release
     - ``head_pic_width[6:0]``, ``head_pic_height[5:0]``, ``head_pic_size[11:0]``, ``head_stride[11:0]``, ``head_luma_base[27:0]``, ``head_luma_reference[27:0]``, ``head_chroma_base[27:0]``, ``head_chroma_reference[27:0]``
     - the settings that head picture X opened with, loaded in the cycle after it becomes the head; the ``_reference`` bases are those of buffer (X - 1) mod 4, the others those of buffer X mod 4
   * - ``release_unit`` to tracker and map
     - ``release``
     - one-cycle pulse when the release token is taken
   * - ``release_unit`` to tracker
     - ``display_start``, ``display_start_tag``
     - the registered ``rel_start`` pulse
   * - ``vector_extrapolator`` to store
     - ``bank_read[7:0]``, ``bank_address[71:0]`` (bank b at bits 9b + 8 to 9b)
     - a read of bank b; the word appears on ``bank_data[64b + 63:64b]`` three cycles later
   * - ``vector_extrapolator`` to store
     - ``wb_valid``, ``wb_ready``, ``wb_tag``, ``wb_col``, ``wb_row``, ``wb_mvx[13:0]``, ``wb_mvy[11:0]``
     - a concealed entry to write back
   * - ``vector_extrapolator`` to datapath
     - ``fetch_valid``, ``fetch_ready``, ``fetch_tag``, ``fetch_col``, ``fetch_row``, ``fetch_qx[12:0]``, ``fetch_qy[11:0]``, ``fetch_grey``
     - a macroblock to conceal, with its clamped position in quarter luma samples
   * - ``motion_field_store`` to map
     - ``entry_valid``, ``entry_ready``, ``entry_tag``, ``entry_col``, ``entry_row``, ``entry_mvx[13:0]``, ``entry_mvy[11:0]``, ``entry_dist[3:0]``, ``entry_intra``
     - a decoded entry of the head picture, vector unscaled, distance 1 to 15
   * - ``conceal_datapath`` to map
     - ``mark_valid``, ``mark_ready``, ``mark_tag``, ``mark_col``, ``mark_row``
     - a macroblock whose 24 write responses are in
   * - ``propagation_map`` to tracker
     - ``mark_done``, ``mark_done_row``
     - one pulse per concealment mark applied
   * - ``propagation_map`` to release
     - ``count_valid``, ``count_tag``, ``final_count[11:0]``, ``damaged_count[11:0]``
     - counts of the picture that the map is updating

Floorplan
---------

The block is a 4:1 strip between the reconstruction core (north) and the frame-store controller (south). The macros take 8 x 150,102 um2 + 4 x 49,489 um2 = 1.40 mm2. The plan's estimate of 0.75 mm2 of placed cells gave a provisional core near 4,065 x 1,016 um. The RTL as built places about 1.01 mm2 of cells, so the outline was derived again from the measured placed area, and fixed at RTL freeze:

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Placed cells (detailed placement, with scan and repair, before the clock tree)
     - 1,009,423 um2
   * - Macros
     - 1,398,773 um2
   * - Core at 52%, as 4:1
     - (1,009,423 + 1,398,773) / 0.52 = 4.63 mm2: 4,304.16 x 1,077.30 um derived; the flow's core is 8,970 sites of 0.48 um by 285 rows of 3.78 um = 4,305.60 x 1,077.30 um
   * - Margins, core to die
     - 9.60 um east and west (20 sites), 7.56 um north and south (2 rows)
   * - Die
     - 4,324.80 x 1,092.42 um (4.72 mm2)
   * - Placed utilization
     - 51.9%

The derivation is ``scripts/derive_outline.py`` (``make outline``), which reads the placed layout and fails where the flow's core differs from the derived one by more than 1%. The figures above are from the placement of the frozen RTL in the layout runs route-4 to route-8, which share one placement (see the run table). From RTL freeze on, this outline is one of the specification's limits: the sign-off configuration holds the die's width and height to it as goals.

- North edge: four motion-field banks in R0 with their pins facing south, two at the west end and two at the east end, leaving an opening of about 900 um at the middle for the motion-field port, ``clk`` and ``rst_n``.
- South edge: the other four banks flipped (MX), pins facing north, with an opening of the same width at the middle for the AXI4 pins and the concealment datapath.
- Map macros: a 2 x 2 group at the east end of the middle band, pins facing a shared channel, with the map logic beside them and the release pins on the east edge.
- Register port at the west edge, next to its pins. The register file lies behind it, and the slice tracker further east, near the middle of the band (see below).
- Motion-field control and the extrapolator at the middle of the band, between the two openings.
- Release unit at the east edge, in the mouth of the map macros' channel, next to the release pins.
- Bank input and output registers in a row along each macro's pin edge.
- Port registers in a strip along the core edge by their pins.

The middle band is 1,077.3 - 2 x 191.3 = 695 um high. Port traffic passes through the two openings and never through gaps between macros.

Port registers
~~~~~~~~~~~~~~

Every register in the combinational cone of a data port (the registers that an input meets first, or that drive an output) is kept in a strip 48 um deep against the core edge where the port's pins are: the west edge for ``tok_`` and ``cfg_``, the north opening for ``mf_``, the south opening for ``fs_`` and the mouth of the map channel on the east edge for ``rel_``. The east strip is 96 um deep and also holds the whole release unit, whose state follows ``rel_ready`` and ``rel_start``. The pins are placed once more from the cells' final places, after the last global placement. Each scan chain opens and closes on a register of the west strip, and its two pins stand within 20 um of those registers' height.

``make port-distance`` measures, for each port, the distance from its pin to the farthest register it meets and the wire delay of that path at the slow corner. A port group fails where a port is over 250 um or 0.25 ns. ``fs_rvalid`` and ``fs_wready`` each load the skid registers of a whole 128-bit bus, which lie along its pins across the south opening, so they are judged on wire delay alone. In route-11 the farthest registers are 70 um (``tok_``), 83 um (``cfg_``), 71 um (``mf_``), 155 um (``fs_``), 121 um (``rel_``) and 73 um (scan) from their pins, with at most 0.008 ns of wire delay. ``fs_rvalid`` and ``fs_wready`` reach 355 and 446 um.

The slice tracker and the register file are not at the west end. The tracker's schedule goes to the extrapolator at the middle of the band, its head picture to the release unit at the east edge, and its row deadlines come from ``rel_start`` through the release unit. A trial layout that kept the tracker's, register file's and register port's registers in a region at the west end, between the west bank pairs, placed legally but with a placed WNS of -3.08 ns and 553 nets over 1.0 ns of transition, against -0.53 ns and 8 nets with only the port registers at the edge (both at placement, before the clock tree). In route-11 the tracker's registers lie 961 to 1,890 um from the west edge (10th to 90th percentile, median 1,573 um) and the register file's 663 to 1,026 um. Only their port registers stand at the west edge. The earlier failure of a placement region for the tracker was seen on a machine that has since been replaced, and its log was not kept. The trial above kept every region clear of the others and of the macros' halos and did not fail, so overlapping regions are the likely cause, but this was not confirmed.

Clock tree and power grid
-------------------------

The ``clk`` tree starts at the north opening and runs as a trunk east and west along the middle band. SRAM clock pins are balanced against their input and output registers, with any useful skew going to the read path. The ``clk_cfg`` tree is local to the west end.

The trunk is 25 ``sg13g2_buf_16`` cells placed by the project's own script: one under the pin, one at the middle of the band, then a balanced tree east and west along the band to eight taps, one for each eighth of the strip, with no segment longer than 538 um (an eighth of the core). Each ``clk`` register and SRAM clock pin joins the tap of its eighth. Each clock gate hangs on a feed buffer of at most eight gates beside its tap, so that the gate and the tree behind it take the place of the tap's subtree. A gate with over 256 registers, whose tree is a level deeper, takes its feed from one trunk level higher. The tree builder builds only the subtrees below the taps and the gates, and the ``clk_cfg`` tree. Liberty's fanout limit of 8 is set on the design before the tree is built, because the builder otherwise gave a tap up to 14 first-level branches (route-9). In route-11 the ``clk`` registers are clocked 1.31 to 1.67 ns after the pin at the slow corner (mean 1.60 ns in sign-off), and the SRAM clock pins 0.20 to 0.30 ns before the mean of their own registers, which gives that time to the read paths and adds it to the hold margin of the SRAM inputs.

The grid uses Metal1 rails, Metal5 horizontal straps and TopMetal1 vertical straps that carry the block's supply pins. TopMetal2 is left to the chip. Static IR drop must stay under 3% per rail. The chip's grid adds its own drop above ours, so the share taken here is the whole 3% until the chip team gives a split.

- Metal1 rails (0.44 um) along every row join each TopMetal1 strap they cross by a stacked via (10 cuts on Via1 to Via4, 4 on TopVia1).
- TopMetal1 straps are 4.0 um wide at a pitch of 75.6 um, running over the whole core to the die edge.
- Over the cell rows, Metal5 straps 1.0 um wide, one pair every 75.6 um (20 rows), lie halfway between two rails and join every TopMetal1 strap they cross. A strap over a rail, or one of 1.6 um or more, blocks the stacked vias of the rails beside it, which the grid generator then reports as channels it cannot repair. Joining the rails to Metal5 instead draws a via array along the whole strap, which walls off Metal2 to Metal4, so the rails stay joined to TopMetal1 alone.
- Over the SRAMs, Metal5 straps 2.2 um wide at an 18.9 um pitch cross the macros' Metal4 supply pins and join TopMetal1.

The straps take 3.3% of the Metal5 routing resource (1,078,347 tracks against 1,115,186 without them, in route-10's global route), and the worst static drop fell from 0.120% to 0.099% with them (route-10). They end at the core, so the block's supply pins are on TopMetal1 alone. The currents through the grid are checked against the process specification's ratings by ``make current-density``.

Timing budget
-------------

At the slow corner with 5% OCV and 0.25 ns setup uncertainty:

- Register to register: 8.333 - 0.25 uncertainty - about 0.4 ns derate, setup and clock-to-output - 0.18 ns scan mux leaves about 7.4 ns of logic and wire.
- SRAM read: 6.42 ns access (512 x 64) or 5.13 ns (256 x 32). Derated, with uncertainty and setup, the 512 x 64 data leaves about 1 ns for the wire to its output register, which therefore sits at the macro's pins.
- Ports: the block keeps 8.333 - 3.3 = 5.0 ns on the motion-field port, 4.5 ns on AXI4, 3.7 ns on tokens and release and 12 ns on the register port, each less the uncertainty. Every port is registered at its pin.
- Hold at the fast corner with 40 ps uncertainty: the SRAM inputs are the main hold load (about 0.4 ns of hold at the fast corner). Each entry bit drives both halves of ``A_DIN`` and each half of the bit mask comes from one register, so a bank has about 46 input nets and padding goes on nets, not pins (about 540 nets for all 12 macros). Hold buffers must stay under 8% of cell area.

Test structures
---------------

- Full scan: eight chains on ``clk`` and one on ``clk_cfg``, stitched by location after the first global placement. No chain ends on a synchronizer's first stage.
- Clock gates are ``clock_gate`` wrappers of ``sg13g2_slgcp_1``, opened by ``scan_en``. They gate the range queues, the lanes, the register file and the map counters.
- The SRAMs' BIST inputs are tied off and ``A_DLY`` is tied high. In the memory BIST derivative the BIST inputs are driven by the self-test's collars, ``A_BIST_CLK`` is on the macro's clock net, and the wrappers hold the BIST enables low in test mode (see below).
- In the functional-ECO revision each SRAM wrapper drives the macro's ``A_MEN`` from ``enable & ~test_mode``, so no memory is accessed in test mode (see below). The base and ECO revisions enable the memories from functional flops in every mode.
- Scan ports stand in the RTL with ``scan_out`` tied low; the chains are stitched in the layout.
- The tester's share on the scan pins is 4 ns of each chain's clock, in both modes, with a minimum of 0.

Verification
------------

A bit-exact reference model in Python covers tracker scheduling, vector normalization, extrapolation, clamp, lane arithmetic and map states; it also writes the test cases that the testbench replays. The self-checking SystemVerilog testbench drives link tokens, motion-field entries, a frame-store AXI4 subordinate with random latency, backpressure and error responses, a display sink with start pulses, and a four-phase register master. The sustained workload run prints ``FIGURE conceal_cycles_per_mb``, ``FIGURE vector_latency_cycles`` (the largest that the engine reports) and ``FIGURE map_cycles_per_mb``. Every finding of the design review has a test or a run (see the design review table).

RTL freeze
----------

The RTL was frozen at the state of commit cabf3a2 (the entry rule behind a first picture). The first whole sign-off runs on the routed, scan-stitched layout called for no RTL change: what they failed on was mended in the layout flow (``scan_out`` gated by ``test_mode`` at stitching, and the gates' names) or in the testbench (mutants), and the whole runs on route-4 and on route-8, with the clock trunk, then passed. Any later RTL change needs a reason from a report, the design review or a failing test, and is recorded in the commit that makes it. The functional ECO of release 1.1 (design review T1) kept its modules in ``eco/rtl/`` and left ``rtl/`` as it was. The port-rule mends changed ``rtl/`` and every revision's copy of the units concerned, in one change per revision: the entry acceptance rule, the settings kept with each held picture, the start pulses that a picture may take, no acknowledge for a register access that a core reset undid, and an entry of a released picture counted at once (interface note; the runs are in ``tests/port_rules`` and ``runs/port_rules.rst``). A second set of mends changed the same copies again, one change per revision: an entry of a picture still to come waits whatever its tag, a token that waited for a slot is checked against the size that its picture opens with, and a start pulse is kept while its tag can still open (``runs/port_rules_second.rst``).

Netlist freeze
--------------

The base revision's netlist is frozen at the layout run route-14, the layout of the RTL with both sets of port-rule mends, built by ``make final`` (``LAYOUT_THREADS`` 8). Its routed database (``build/layout/results/ihp-sg13g2/slice_conceal/base/6_final.odb``), DEF and netlist (``build/layout/final/``) are what the ECO revision starts from. ``runs/netlist_freeze.sha256`` holds the checksums of the netlist and the DEF, and ``make freeze-check`` holds a rebuild to them.

ECO revision
------------

The ECO revision is the base revision held to the final limits: 60 ps of hold uncertainty (40 ps in the base) and 1.0 ns of maximum transition on core nets (1.5 ns in the base). Every other limit, the corners, the port budgets, the IR drop and the outline are the base's. The limits stand in ``signoff/slice_conceal_eco.limits.toml``, and both revisions read the same constraint files, in which ``REVISION=eco`` chooses the two margins.

The base revision is closed against the base limits with the flow's usual repair margins, with a hold margin sized for the SRAM inputs, and keeps placement room near the SRAM input registers. Every base layout reports the ECO forecast: how many nets exceed 1.0 ns and how many endpoints have less than 60 ps of hold slack. The forecast must stay under 2% of instances at netlist freeze, or the base margins are raised first.

Function, clock tree, macros and pins are frozen. The ECO may add or resize cells on at most 3% of the base's instances (standard cells, without filler and macros), and moves cells only to legalize them. It is a stage of the flow (``make eco``, scripts in ``flow/eco``) on the frozen base's routed database: transition repair, then hold repair at every corner, legalization of the changed cells alone, incremental routing of the changed nets, filler, and a final extraction that must meet setup, hold and transition at every corner. The ECO times each corner with the sign-off's capacitance (1.12 and 0.88 times the nominal extraction at the slow and fast corners). Its repair margins cover the rest of the difference from the sign-off. The transition repair aims 10% under 1.0 ns, since in the trial on route-8 a repair that aimed 5% under left a net at 0.959 ns in sign-off where the ECO had read 0.947 ns. The hold repair aims 20 ps above the 60 ps of uncertainty, twice the 10 ps by which the ECO's fast hold differed from the sign-off's in that trial.

The ECO's sign-off configuration (``signoff/slice_conceal_eco.toml``) proves the ECO netlist equal to the frozen base's final netlist and holds ports, logic, clock tree, pins, pin order and outline to the base's DEF. What the ECO changed on route-11 is recorded in ``runs/eco_route11.rst``.

Functional-ECO revision
-----------------------

In test mode the base and ECO revisions enable every SRAM from functional flops that lie in the scan chains, so each macro reads or writes at random on every shift cycle and again at capture. That adds the twelve macros' access power to the shift power of every flop at once, writes random data and gains no test, since scan does not reach the memories. The functional-ECO revision holds the memories off in test mode.

Each SRAM wrapper takes ``test_mode`` and drives the macro's ``A_MEN`` from ``enable & ~test_mode``. ``A_WEN`` and ``A_REN`` are left as they are, because the macro's model takes a write or a read only on a clock edge with ``A_MEN`` high: with ``A_MEN`` low it neither changes its contents nor its registered output, so ``A_DOUT`` holds the word of the last read made before test mode (or an unknown value after power-up). A write doesn't load the output register, since ``A_REN`` is low on writes. ``motion_field_store`` and ``propagation_map`` pass ``test_mode`` to their wrappers. We gate with ``test_mode`` and not ``scan_en``: ``test_mode`` is held for a whole test and is low in functional mode, so neither mode gets a new timed path and the ``scan_en`` tree is untouched. Gating with ``scan_en`` would have left capture cycles writing at random and added an untimed path from the west edge to every macro at each change between shift and capture.

Each revision keeps its own sources. ``rtl/`` and ``design.json`` are the base's, and the five modules that the functional ECO changes (the two wrappers, the store, the map and the top) are kept as complete module files in ``eco/rtl/``, which the revision's own design file ``eco/design.json`` names with the unchanged modules of ``rtl/``. CI holds the sources, flow and constraints that the revisions are built from to ``runs/released_sources.sha256`` (``make released-check``), written when they last changed. We chose two folders in one checkout over rebuilding each revision from its own commit, so that one ``make signoff`` builds and signs off all of them from the same tree, and the change stays readable as ``diff -r rtl eco/rtl``.

The revision is an ECO on the ECO revision's routed database, not a new synthesis (``make feco``, scripts in ``flow/feco``). It finds each macro's ``A_MEN`` driver by query, puts one ``sg13g2_nor2b_1`` next to the pin with the old enable on its inverted input and ``test_mode`` on the other, and feeds ``test_mode`` to the twelve gates through buffers placed along the macros from the pin on the north edge. The new cells are legalized and their nets routed incrementally, and the result is repaired at the final limits where the new cells need it. Clock tree, macros, pins and outline stay as they are, and cells move only to legalize. The revision takes the ECO revision's limits (60 ps of hold uncertainty, 1.0 ns of maximum transition), both modes and every corner.

The sign-off's logic comparison holds ``scan_en`` and ``test_mode`` low, so it can't see the change. Three proofs of the project's own cover it on the final netlist: equal to the new RTL with only ``scan_en`` held low, equal to the ECO revision's netlist with ``test_mode`` low, and with ``test_mode`` high every ``A_MEN`` constant low and every other compare point equal to the ECO revision's (``make feco-proofs``). A gate-level shift simulation checks every macro pin in shift and capture (``make memory-off-check-feco``), and the RTL bench of the revision shifts and captures in test mode while the wrappers assert that no macro is enabled.


Low-power derivative
--------------------

The receiver runs from a battery, and on the sustained workload the functional-ECO revision draws 55.87 mW at the typical corner, of which 16.33 mW is in the clock network and 35.00 mW in the flops. Most of the flop power is the clock pin's own: 8,720 ``sg13g2_sdfrbpq_1`` draw 4 to 5 uW each while their value never changes, and about 5,800 of the 6,700 flops that no gate covered change in under 5% of the workload's cycles. The derivative ``slice_conceal_lp`` takes the functional-ECO revision's place in the chip with the same function at every port, cycle for cycle, the same pins, pin order and outline, and the final limits (60 ps of hold uncertainty, 1.0 ns of maximum transition, both modes, every corner). Its own limit is ``power_mw`` at most 50.0 mW on the same workload run.

We measured before changing anything. ``make power-table-feco`` reads the sign-off's per-instance power, its activity and the final netlist, and gives the power by class and by unit, and for each register bank its clock gate and the share of the workload's cycles in which it loads a new value (from an RTL run of the workload). The measures, each chosen from that table:

- Clock gates. 77 new gates cover 5,805 flops of the banks that hold in most cycles: the store's bank words and bank inputs, the map's written-word vector and stage words, the extrapolator's stages, neighbourhood and medians, the data words of every ``pipeline_register`` and ``register_fifo``, the aligner's rows, the tracker's settings and times, the fetch and write address words and the register port's words. Each gate stands behind the ``clock_gate`` wrapper with the module's ``scan_en``. Its enable is the bank's load condition or its domain's reset (``enable || !rst_n``), so that a flop with an asynchronous reset takes its reset at a clock edge from a start in which reset is already low, as the testbench holds it. Gates cover data registers only, never valid, ready, skid, state or count flags, which were moved into blocks of their own where they shared one with data.
- Data. The map macros' address now rests on the first fetch word while no fetch is made, instead of sweeping the four fetch addresses every cycle. The store's bank inputs and the extrapolator's operands already held between accesses, and the gates keep them so. No memory access is removed, added or moved: removing a read would free a bank for a waiting motion-field write earlier and move ``mf_ready``.
- Clock tree. The tree is built from its sinks with the levels that Liberty's fanout limit of 8 and the 150 ps clock slew at the registers need. Each gate is placed at the centre of its registers before the tree is built, so that the gate and its subtree replace the leaf subtree that its registers would have had. The base's hand-built trunk is not used, because its feed buffers would break the fanout limit with about 100 gates.
- Cells. After routing, a scripted stage sizes buffers, inverters and gates down off the critical paths, judged on the sign-off's extraction, with slew 10% under 1.0 ns, hold 20 ps over the 60 ps uncertainty, setup 0.2 ns at the slow corner, capacitance and fanout 8 kept. The port buffers, the cells that drive memory inputs and the fanout trees of ``fs_rvalid`` and ``fs_wready`` are left alone, and so is the clock tree, which already has the buffers that it needs and no more.

The derivative's changed modules are complete files in ``lp/rtl/``, named with the unchanged ones by its own design file ``lp/design.json``. Its flow is a variant of its own (``flow/lp``, ``lp/layout.mk``) with its own build folders, so no file that builds route-11, eco-route11 or feco-route11 changes, and ``runs/released_sources.sha256`` covers every flow, constraint and tool file of those three as well as their RTL, design files and benches. The derivative reads the functional-ECO revision's 638 signal pins from its DEF as fixed at the floorplan, with no pin placement, places the twelve macros exactly where that revision has them, which keeps the north and south openings clear, and stitches each scan chain from the west-strip flop nearest its fixed pin.

Its checks of its own: the port comparison with the functional-ECO RTL on every run of both benches, each output at each clock edge and each macro's accesses (``make lp-compare``), proofs of the units that the equivalence check can make (``make lp-proofs-proved``), each reset alone in mid-traffic and from a start with reset low on its final netlist at gate level (``make lp-reset-check-final``), the scan flush, reset from unknown and memory-off checks, and the LEF held to the functional-ECO revision's pins (``make lef-check-lp``). An idle bench of the project's own (tokens and motion-field entries, no loss) gives the no-loss power of both revisions at gate level (``make idle-power-feco``, ``idle-power-lp``).

Memory BIST derivative
----------------------

The twelve SRAMs of the released revisions have no test access: their BIST ports are tied off, and scan reaches them only through their input and output cones, so a chip could not screen a memory defect (finding B1 of the design review). The derivative ``slice_conceal_bist`` adds a memory built-in self-test to the low-power derivative and keeps the rest of it: function, ports, pins, pin order, outline and the final limits. The chip runs the test from its control processor through the register port, with the registers and rules given in the interface note (Memory self-test). With no test started it behaves at every port and at every functional macro pin as the low-power derivative does, cycle for cycle.

Structure. The changed modules are complete files in ``bist/rtl/``, named with the unchanged ones by ``bist/design.json``. Three modules are new:

.. list-table::
   :header-rows: 1

   * - Module
     - Instances
     - Contents
   * - ``bist_controller``
     - ``memory_test``, in the top
     - The three registers, the start rule, the access sequence (element, address, operation, pattern bits), a six-entry history of the accesses and the fail record
   * - ``bist_repeater``
     - ``g_bank_repeater[0..7]``, ``g_map_repeater[0..3]``, in the top
     - One register stage on each macro's bus, half way between the controller and the macro
   * - ``bist_collar``
     - ``store.g_collar[0..7].u_collar``, ``map.g_collar[0..3].u_collar``
     - The registers that drive the macro's ``A_BIST_*`` pins (enables, address, two data and two mask bits for the even and odd bit positions) and the comparison of the read word with the expected pattern, reduced to one fail bit

Every macro's command passes the controller's command register, its repeater and its collar, and the macro takes it at the end of the third cycle. The read word reaches the read-data register in the next cycle, the collar compares it in the one after, and the fail bit returns through the repeater, so each macro answers six cycles after the command left the controller. The history of those six cycles names the element and address that each returning fail bit belongs to.

The comparison reads the read-data registers that the function uses: the store's ``bank_data`` and the map's read words, which now also load in every cycle in which the collar's ``A_BIST_EN`` is high, with their clock gates opened for it (finding P1). Ten bit positions of each bank word (bits 31 and 29 to 26 of each entry) are read by no unit. They get registers of their own beside the bank, which load only during a test, so that they cost no power in functional reads. No other load is added on the ``A_DOUT`` nets of the 6.42 ns read path, and the functional ``A_*`` pins keep the low-power derivative's logic.

``A_BIST_CLK`` is on the macro's ``A_CLK`` net. The controller raises ``A_BIST_EN`` one idle command ahead of the first access and lowers it three idle commands after the last, so that no access stands next to a change of ``A_BIST_EN``, as the macro requires, and the collar's clock gate, which follows its own ``A_BIST_EN``, stays open until the last comparison. Before it raises ``A_BIST_EN`` the controller waits until the store and the map report no access in flight: after the last release a motion-field entry taken in the release cycle is still written 5 to 7 cycles later, and map updates already in its pipeline still read and write. In test mode each SRAM wrapper holds ``A_BIST_EN``, ``A_BIST_MEN``, ``A_BIST_WEN`` and ``A_BIST_REN`` low with ``test_mode``, as it holds ``A_MEN``, and asserts that none is high. The new registers are scan flops in the existing chains.

Start rule and hold. The frame-store transfers that are outstanding are counted at the top from the AXI4 handshakes (read beats, write addresses and write beats against responses), and a start is refused while any is outstanding or any valid waits for its ready. The hold after a start only blocks writes to ``CONTROL``: with ``ENABLE`` low and no picture unreleased the engine already takes and drops tokens, keeps ``mf_ready`` low and sends nothing, and the next ``rst_n`` clears everything in the ``clk`` domain (finding P4).

Power. Every new register that holds while no test runs stands behind a ``clock_gate`` whose enable is its own activity or its domain's reset: the collars' and repeaters' registers, enable flags included, open on their own enable; the controller's sequence, history and record open while a test runs; the settings on a write to ``BIST_CONTROL``; the transfer counters on a handshake. Only the controller's state, done, refused and held flags and the store's and map's idle flags clock in every cycle. The workload power goal is within 1.0 mW of the low-power derivative's 20.19 mW. All twelve macros under test draw several times the workload's power for the 0.1 ms of a test; the integration notes give the measured figure, and ``SELECT`` lets the chip test the macros in groups.

Floorplan. Pins, pin order, outline and the twelve macro places are the low-power derivative's, read from its final DEF as fixed before placement, and held by the sign-off's ``[frozen]`` table on that DEF. The controller's registers are kept in a 240 x 160 um region at the middle of the band, since the placer otherwise spread them over 2 mm. The collars and repeaters are placed by the placer alone, the collars beside their macros and the repeaters between, so that no self-test bus crosses more than about 1.5 mm without a register: the farthest macros lie about 1.8 mm from the middle.

Timing. The self-test paths are ordinary ``clk`` paths of the ``func`` mode with no exception: controller to repeaters, repeaters to collars, collars to the ``A_BIST_*`` pins through the layout's fanout-8 buffer trees of the data and mask bits, read-data registers to the fail bits, and fail bits back to the controller. The placement, global-route and ECO stages report the worst setup at the slow corner and hold at the fast corner of each group (``3_place_bist_paths.txt``, ``5_global_route_bist_paths.txt`` and the ECO stage's report). In ``shift`` mode every ``A_BIST_*`` enable is held low by ``test_mode``.

Flow. The flow is a variant of the low-power derivative's (``flow/bist``, ``bist/layout.mk``) with its own build folders. It includes the low-power derivative's flow files and changes none of them, and ``runs/released_lp_sources.sha256`` covers the low-power derivative's design file, RTL, layout make files and flow variant. The low-power derivative's downsizing stage saved about 0.01 mW for about 1,300 swaps (finding N4), so the derivative has none; its routed layout goes through a scripted ECO stage on the sign-off's extraction that repairs only the violations left, and may change nothing.

Checks of its own: the port and macro comparison with the low-power derivative on all 15 runs of the locked benches (``make bist-compare``), the derivative's main testbench with the self-test runs (finding P2), the fault bench with its own macro model (``make bist-fault-runs``), the self-test on the final netlist at gate level with its cycle count and power, each reset alone on the final netlist, the scan flush, reset from an unknown state and the memory-off shift check with every ``A_BIST_*`` pin, shift power, and the LEF held to the low-power derivative's pins (``make lef-check-bist``).

Spare-cell revision
-------------------

No released revision has a spare cell, so a functional change after the base masks are made needs a new mask set (finding U1 of the design review). ``slice_conceal_spare`` is the memory BIST derivative laid out anew with spare cells in its base layers and a revision marker that metal selects, so that a later change can be made in the metal and via masks alone. It keeps the BIST derivative's function, ports, pins, pin order, outline and limits, and the chip can take it in that derivative's place. Its ports and every macro access equal the BIST derivative's RTL cycle for cycle in every run of that derivative's benches (``make spare-compare``).

Sources. The only changed module is ``register_file``, a complete file in ``spare/rtl/``, which reads ``BIST_STATUS[31:24]`` from a new ``marker_ties`` instance beside its read logic in place of the controller's constant. Each marker bit has a tie-high and a tie-low cell (``registers.marker.g_bit[n].u_high`` and ``u_low``), and the bit's read logic is connected to the one that the value selects, so that metal alone sets another value. The unused cell of each bit drives nothing. Synthesis keeps all sixteen cells by a don't-touch in its own script (``tools/``), and the floorplan hook ``flow/spare/marker.tcl`` marks them before the flow's dead-logic removal and tie-fanout repair, which would otherwise delete the unused eight and rename the rest. ``spare/design.json`` names the sources.

Spare mix. A late change to a block of this kind touches an enable, a decode, a register bit or a polarity. It needs inverters and two-input gates of both drives, a mux and an AND for each register bit whose load path changes, AOI and OAI gates for compact enables, buffers for nets that grow long, a delay cell for hold, a diode for an antenna, and a register that can join the function without a new clock-tree sink. Because a metal-only change can add no cell, every repair that the routing of a patch may need must already stand among the spares. Each main cluster holds:

.. list-table::
   :header-rows: 1

   * - Cells
     - Count
     - Use
   * - ``sg13g2_inv_1``
     - 2
     - polarity, complements of a decode
   * - ``sg13g2_nand2_1``, ``sg13g2_nand2_2``, ``sg13g2_nor2_1``, ``sg13g2_nor2_2``
     - 1 each
     - decodes and enables, two drives each
   * - ``sg13g2_and2_1``, ``sg13g2_mux2_1``
     - 2 each
     - the load path of two register bits
   * - ``sg13g2_or2_1``, ``sg13g2_xor2_1``, ``sg13g2_xnor2_1``, ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``
     - 1 each
     - enables, compares and compact logic
   * - ``sg13g2_buf_2``, ``sg13g2_buf_4``, ``sg13g2_buf_8``
     - 1 each
     - long or heavily loaded patch nets
   * - ``sg13g2_dlygate4sd3_1``
     - 1
     - hold repair
   * - ``sg13g2_antennanp``
     - 1
     - antenna repair
   * - ``sg13g2_sdfrbpq_1`` and ``sg13g2_slgcp_1``
     - 1 each
     - a register bit, behind a clock gate of its own
   * - ``sg13g2_tielo``, ``sg13g2_tiehi``
     - 6 and 1
     - ties of the cluster's inputs, at most 8 loads each

A hold group holds two delay cells, an ``sg13g2_buf_2``, an ``sg13g2_buf_4``, a diode and a tie-low cell. The clusters are planned to cover the control units at the reach below, which gives 29 main clusters over the register port, register file, tracker, extrapolator, release unit, map control and BIST controller, and one hold group in each macro's input-register strip: 913 cells and 11,614 um2, 0.98% of the cell area (spare-route1). On the mended RTL the same plan gave 26 main clusters, 800 cells and 10,309.4 um2 (spare-route2), and on the RTL with both sets of mends 28 main clusters, 856 cells and 11,038.8 um2 (spare-route3 and spare-route4), where every control register still has a spare of each kind within 250 um (``make spare-reach``, at most 227.7 um on spare-route3 and 229.9 um on spare-route4). The count is 1.3% of the instances rather than the plan's 1% because every cluster carries the full mix and its own ties.

Reach. Every register of the control units must have a spare of each kind within 250 um, between cell centres. The clusters are centred by a greedy cover of those registers on a 20 um grid at a reach of 215 um, which leaves 35 um for the grid, the cluster's extent (about 24 x 25 um) and legalization; the rest of the band would get a cluster within 600 um, which the control clusters already give. The delay cells and buffers of the hold groups stand in each macro's input-register strip beside its collar, where the 60 ps hold uncertainty binds on the macros' inputs. ``make spare-reach`` measures the reach on the final DEF and fails with one cluster left out (``spare-reach-test``).

Placement and connection. ``flow/spare/spares.tcl`` runs after the BIST derivative's placement repair, after global placement and before detailed placement. It finds the rows, their free sites (less macros, halos, fixed cells and hard blockages) and the control registers by query, and places each cluster as fixed cells in the rows nearest its centre, at most 24 um of cells a row. Every gate input is tied low by a tie cell of its cluster; outputs and diodes are open. The gates and ties are don't-touch, so that no repair, resizing or buffer removal sizes, moves or deletes them. The spare flop has its data tied low and its reset held inactive by a tie-high cell. It joins the ``clk`` chain in front of the nearest chain flop whose scan input comes from another flop, and shares that flop's scan enable. Its clock comes from the cluster's ``sg13g2_slgcp_1``, whose ``SCE`` is that scan enable and whose ``GATE`` is the flop's own output. That output is low from the flop's first clock edge on, so the gate is shut outside shift after at most one cycle, the flop is clocked only while the chains shift, the tree is built with the gate as a sink, and a register-bit change rewires only the flop's data, its output and the gate's enable. A tie-low cell on ``GATE``, as first planned, is a constant that the timer carries through the gate whatever ``SCE`` is, so it read the flop as unclocked in both modes and the next chain flop's scan input as an unconstrained endpoint (the sign-off's ``constrained`` check on spare-route1). The flops and clock gates are fixed but not don't-touch, since the tree builder connects their clock pins; the low-power derivative's tree script, which moves every clock gate to its registers, passes the spare gates by. ``make spare-cells-check`` holds every spare to its master and place after detailed placement and its inputs to its cluster's ties on the final DEF, and fails on a spare moved by one site.

Placement fixes of the review of release 1.3. The frame-store handshake registers (``read_address_taken``, ``read_beat_taken``, ``write_address_taken``, ``write_beat_taken``, ``response_taken``) are moved beside their pins before detailed placement, and the port-distance check judges them by distance, with only ``fs_rvalid``, which loads the 128-bit read-data skid registers, judged on wire delay (finding Q2). Placement repair put each new buffer into its driver's register group; in the BIST derivative the buffers on the controller's nets to the far repeaters were pulled back into the controller's box by legalization, which left those nets unbuffered and over the slew limit after routing. Repair cells now leave the register groups before detailed placement, and the far nets' slew is reported after detailed placement, after global route and on the final extraction (finding Q6, ``make spare-far-nets``).

Flow. ``flow/spare`` with ``spare/layout.mk`` is a variant of the BIST derivative's with its own settings and build folders; pins and macro places are read from the BIST derivative's final DEF as fixed. It changes none of the files that build the other revisions. The sign-off judges the spare cells as they stand, with no entry for them. Workload power must stay within 0.3 mW of the BIST derivative's (21.32 mW in bist-route10), since the spares draw leakage only and the spare clock gates pass no edge while ``scan_en`` is low.

Metal-only ECO revision
-----------------------

``slice_conceal_meco`` is made from the spare-cell revision's routed database by a change in metal and vias alone, so that the chip keeps that revision's base masks (finding U2). It makes ``VECTOR_LATENCY_MAX`` cleared by a write, so that software can measure the largest vector latency over a window of its choice without resetting the engine, and sets the marker to 0xB2; the interface note gives the rules. Its RTL is in ``meco/rtl/`` (``register_file``, ``vector_extrapolator`` and the top), named by ``meco/design.json``; it is synthesized only as the reference of the sign-off's logic comparison.

The patch. ``flow/meco/patch.tcl`` writes the logic that the changed RTL needs, gate by gate:

- the clear: the register port's access strobe and write flag and the held address 0x00B0, decoded by six NOR, six NAND, three NOR and two AND gates and an inverter beside the register port's registers, and driven by an ``sg13g2_buf_8`` to the extrapolator;
- the load path of each bit of the extrapolator's ungated 8-bit register: the clear selects the age of the request shown first in that cycle (``fetch_valid`` and not ``shown``), or 0, in place of the old next value. Six bits use an AND and a mux. The mux spares near the register run out after six, so the last two are NAND-NAND muxes on the clear and its complement;
- the marker: the read logic of bit 0 moves from its tie-high to its tie-low cell and that of bit 1 the other way.

The stage. ``flow/meco/apply.tcl`` puts each gate on the nearest free spare of its kind, found by query, from the gate's destination register or the drivers of its inputs, and connects only pins: an input leaves its tie net, and an output joins the patch net. A patch net whose new loads lie more than 300 um from its driver reaches them through a free spare buffer within 200 um of the driver. The logic that the patch replaces is the register's old next value, which stays in use as the mux's other input, so nothing is left floating. Every net whose pins change loses its wiring and is routed again. ``flow/meco/route.tcl`` routes those nets alone: every other net becomes a special net with its wiring as fixed shapes, since the router otherwise tears up neighbours and clock trunks whatever their wire type. A spare whose pins the held wiring shuts in is passed by and the patch is made again on the next nearest spares. The antenna check must find nothing before the routed nets are written; the only allowed repair is a spare diode, a layer change or a new wire. ``scripts/def_splice.py`` splices the routed nets into the patched DEF, and no filler is removed or placed.

The stage then extracts the result as the sign-off extracts it and checks hold at every corner. An endpoint under 10 ps gets the nearest free spare delay cell in front of its pin, and the patch is made again with it, in at most three rounds. The flow's final report and GDS steps write the views in the flow variant ``meco``, and the result must keep every final limit of the BIST derivative in both modes and at every corner, with setup met.

Checks. The sign-off's ``[frozen]`` table keeps base layers, ports, pins, pin order, outline and clock tree against the spare-cell revision's final DEF, with goals of 0 cells added, removed, moved and resized, and its count of nets routed again must equal the patch's. Its logic comparison proves the final netlist against the changed RTL's synthesis. The project's own checks: a proof that the final netlist equals the spare-cell revision's where no write to 0x00B0 is performed, the marker bits aside; the GDS of both revisions compared on every layer below Metal1; a report of each connection changed, each spare used with its kind and distance, and the nets routed again with their layers. Its main testbench keeps every check of the BIST derivative's with the marker at 0xB2 and adds the clear in mid-traffic, in the same cycle as a counted latency, after ``rst_cfg_n`` alone and a read right after it, and it fails on the spare-cell revision's RTL.
