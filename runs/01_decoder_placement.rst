Decoder placement timing
========================

The decoder was taken through synthesis, floorplan, power grid and placement
with ``make place-line_decoder``. Timing is read at SS with the functional
constraints (``constraints/line_decoder.sdc``), ideal clocks, 5% derates on cells
and nets, 10% on the SRAM arcs and parasitics from ``estimate_parasitics
-placement``. The SRAM views are typical only, so every figure here is an
estimate. The target after placement is a worst slack of -0.047 ns or better.

First placement
---------------

Run 1 placed the decoder with timing-driven global placement, ``repair_design``
and detailed placement only. It missed the target by 175 ps::

   Startpoint: u_crc32.word_sof$_DFF_P_
   Endpoint: u_crc32.tail_state[22]$_DFFE_PP_
      1119.178   data arrival time
       896.579   data required time
      -222.599   slack (VIOLATED)

The path runs through 37 cells, nearly all XOR and AOI gates of the CRC update.
The violating endpoints, grouped by module of the start and end register, were:

.. list-table::
   :header-rows: 1

   * - from, to
     - endpoints
     - worst slack (ps)
   * - ``u_crc32``, ``u_crc32``
     - 64
     - -222.6
   * - ``u_crc32``, walker step registers in ``line_decoder``
     - 40
     - -126.4
   * - ``u_regs``, ``u_regs``
     - 7
     - -111.4
   * - ``u_frame_parser``, ``u_frame_parser``
     - 3
     - -76.5
   * - context image registers, ``u_regs``
     - 49
     - -57.0
   * - ``u_pending_buffer``, ``u_regs``
     - 5
     - -48.7

The netlist alone, timed without wires, already showed -105.7 ps on the same
CRC endpoints, so the cause lies in the logic depth and not in the placement.
The CRC computes the eight-byte update as a serial loop behind the start-of-frame
seed mux, and ``tail_state`` adds the four-byte selection behind it. This was
passed to the decoder RTL as a long path in ``decoder_crc32``
(``word_sof`` and ``state`` through ``full_state`` and ``half_state`` into
``tail_state`` and ``state``), together with the ``decoder_regs`` counters
(``drops``, ``splits_lost``) and the ``decoder_frame_parser`` checksum.

Two other ABC scripts were tried on the same RTL and timed on the netlist
without wires. Neither helped, because balancing the XOR trees broke the
counters' carry chains:

.. list-table::
   :header-rows: 1

   * - ABC script
     - cells
     - worst slack (ps)
     - TNS (ns)
   * - ``strash; dch; map -B 0.9`` and sizing (kept)
     - 34,829
     - -105.7
     - -8.46
   * - ``dc2; balance`` ahead of ``dch; map``
     - 34,472
     - -238.3
     - -17.0
   * - ``&dch -f; &nf`` (the Yosys default for a delay target)
     - 30,925
     - -244.3
     - -13.2

The trial scripts were passed to ``abc -script`` in place of the kept one and
are not part of the flow.

Repair after global placement
-----------------------------

Run 2 added ``repair_timing -setup`` after ``repair_design``, with the resizer
free to swap threshold voltages. It swapped 909 cells to a faster flavor and
resized or buffered the rest, and the worst slack came to -123.6 ps, still in
``u_crc32``.

The electrical report of run 2 showed the test enable unbuffered::

   scan_en          320.00  923.07 -603.07 (VIOLATED)

``scan_en`` drives the ``SE`` pin of all 118 clock gates. The constraints hold
it at 0 by case analysis, and the resizer leaves nets under case analysis alone,
so neither ``buffer_ports`` nor ``repair_design`` touched it. The placement
script now lifts the case analysis on ``scan_en`` and ``test_mode`` while it
repairs, then reads the constraints again for the reports.

Run 3 used the reworked CRC (the eight-byte update no longer in series with the
seed mux) and the free test enable. It met the target after repair::

   worst slack max 2.503
   worst slack min 6.304
   tns max 0.000
   Design area 8168 um^2 53% utilization.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - flow
     - WNS (ns)
     - TNS (ns)
     - area (um2)
   * - 1
     - CRC with serial update
     - no ``repair_timing``
     - -0.223
     - -20.18
     - 8,110
   * - 2
     - CRC with serial update
     - ``repair_timing -setup``
     - -0.124
     - -6.28
     - 8,135
   * - 3
     - reworked CRC
     - ``repair_timing``, ``scan_en`` free while repairing
     - +0.003
     - 0.000
     - 8,168
   * - 4
     - latest decoder RTL
     - as run 3
     - +0.037
     - 0.000
     - 8,082

Run 4 is ``make ci-flow`` on the RTL as it stood at the end of this work. Its
worst path starts at ``rst_n`` (565 ps of input budget) and ends on the
synchronous reset of ``u_regs.template_offset``, with 36.9 ps to spare, so no
path inside the decoder limits it now. A second run from scratch at five
threads gave the same slack, area and wire length::

   Startpoint: rst_n (input port clocked by clk_core)
   Endpoint: u_regs.template_offset[3][31]$_SDFFCE_PN0P_
      36.950   slack (MET)

Global routing of run 3's database (``global_route -allow_congestion`` on M2 to
M6 with the platform's 0.25 adjustment) reported no overflow, with 267,536 um
of wire and M2 the fullest layer at 43%. Run 4 routed globally with no
overflow either (263,213 um).

Not checked: hold is read with ideal clocks and means nothing before the clock
tree. The slack rests on placement parasitics. The RTL of the decoder kept
changing during these runs, so the three runs did not all synthesize the same
files. Two OpenROAD runs of the same stub placement mirrored 8,094 and 8,093
cells at the same thread count, so ``optimize_mirroring`` is not strictly
repeatable.
