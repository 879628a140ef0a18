Decoder timing at placement
===========================

The ``line_decoder`` partition is placed by the project flow and timed at
ASAP7 SS on the 941 ps ``clk_core`` period, with 5% derate on cells and nets
and 28 ps setup uncertainty. The target at placement is a worst slack of at
least -47 ps, which is 5% of the period. The SRAM views are typical only, so
every figure here is an estimate.

An earlier revision of the decoder RTL, placed with ``make
place-line_decoder`` into ``build/line_decoder``, missed the target by 124 ps.
Its worst paths ran from ``u_crc32.word_sof`` into ``u_crc32.tail_state``,
because the frame-start seed select sat in front of the eight-byte and
four-byte CRC parity trees and synthesis shared the two trees into a chain of
about 30 gates. The committed RTL builds the partial end word in separate
steps and its CRC paths keep about 200 ps of slack, so it meets the target
without further change.

The worst paths of the committed RTL all start at the ``rst_n`` pin. That pin
has the 565 ps port budget of the constraints and feeds every synchronous reset
through a placement buffer tree, which leaves about 330 ps for buffering and
the reset gate. The worst register-to-register path, from the template lookup
into the capture fields of the normalizer, keeps about 80 ps to 100 ps of
slack.

Frame close
-----------

Round 1 moved the data share of each CRC word one cycle ahead of the state
loop, which delays the FCS result by one cycle. The smoke simulation then lost
one ``HDR_ERRORS`` count, because the frame close cleared its ``have_*`` flags
in the closing cycle and so dropped a header result of the next frame that
arrived in that same cycle. The committed RTL loses the count in the same way
when a frame cut after 20 or 24 bytes follows a full frame directly (checked
with an added frame of that kind in the smoke test). The close now loads the
flags from the results of the closing cycle. The CRC change gave no timing gain
worth its extra 94 flops, so round 2 keeps the committed CRC and carries only
the frame close fix. Latency is unchanged: 6 cycles from the input register to
the output register, 7 when a drained record takes the slot, and a notice lead
of 3 or 4 cycles.

Results
-------

Every round was placed with ``make BUILD=build/dectiming THREADS=3
place-line_decoder``, except the repeat of round 0, which ran into
``build/dectiming/base`` with ``line_decoder_RTL`` naming an unchanged copy of
the committed sources. WNS and TNS are from ``3_place.log`` after detailed
placement, and cells from ``synth_cells.txt``. The register-to-register column
is ``report_checks -from [all_registers -clock_pins] -to [all_registers
-data_pins]`` on the placed database with the flow's SS corner and
``constraints/line_decoder.sdc``.

.. list-table::
   :header-rows: 1

   * - round
     - RTL
     - WNS (ns)
     - TNS (ns)
     - cells
     - worst path
     - worst register path (ns)
   * - earlier
     - revision before the committed one
     - -0.124
     - -6.284
     - 34829
     - ``u_crc32.word_sof`` to ``u_crc32.tail_state[21]``
     - not measured
   * - 0
     - committed
     - +0.005
     - 0.000
     - 35198
     - ``rst_n`` to ``u_regs.records[28]``
     - not measured
   * - 0, repeat
     - committed
     - +0.025
     - 0.000
     - 35198
     - ``rst_n`` to ``u_regs.template_offset[9][23]``
     - +0.080
   * - 1
     - CRC data share a cycle ahead, frame close fix
     - +0.008
     - 0.000
     - 35572
     - ``rst_n`` to ``u_regs.template_offset[24][28]``
     - +0.093
   * - 2
     - committed CRC, frame close fix
     - +0.037
     - 0.000
     - 35298
     - ``rst_n`` to ``u_regs.template_offset[3][31]``
     - +0.102

The two runs of round 0 used the same netlist (35198 cells both times) and
differ by 20 ps, so placement alone moves the ``rst_n`` paths by that much.
The rounds should be compared with that in mind.

Lines from round 2, ``3_place.log`` and ``3_place_timing.rpt``::

    [INFO RSZ-0098] No setup violations found
    worst slack max 36.950
    worst slack min 6.415
    tns max 0.000
    Startpoint: rst_n (input port clocked by clk_core)
    Endpoint: u_regs.template_offset[3][31]$_SDFFCE_PN0P_
                      565.000  565.000 ^ input external delay
     32   22.003  139.586   83.870  787.711 ^ place2277/Y (BUFx2_ASAP7_75t_L)
                                   858.141   data arrival time
                                    36.950   slack (MET)

Line from the earlier revision, ``build/line_decoder/3_place_timing.rpt``::

    Startpoint: u_crc32.word_sof$_DFF_P_
    Endpoint: u_crc32.tail_state[21]$_DFFE_PP_
                                  1014.911   data arrival time
                                   891.330   data required time
                                  -123.581   slack (VIOLATED)

Early notice
------------

The notice now leaves a register of the walker stage, in the cycle after the
input register takes the message's last word, where it used to leave the
normalizer two stages later. The walker decides there whether the message
becomes a record. It applies the header checks with the checksum fold taken
straight from the sum register, which is complete from the first payload
word on, joins a continuation against context word 0, and reserves an output
queue slot. A keep bit follows the message through the aligner, and the
normalizer builds a record only for a kept message, so a record dropped at a
full queue still gets no notice. A frame report does not count the slots
reserved by the next frame's messages still in the two walk stages, which
keeps its margin against the next frame's first record as before.

The smoke simulation (14 seeds and four variants, two of them with drops)
gives a notice lead of 5 or 6 cycles and a latency of 6 cycles, 7 when a
drained record takes the slot. The run was ``make BUILD=build/notice
THREADS=3 place-line_decoder``, with the register paths taken as for the
rounds above. The figures are estimates.

.. list-table::
   :header-rows: 1

   * - RTL
     - WNS (ns)
     - TNS (ns)
     - cells
     - worst register path (ns)
     - notice lead (cycles)
   * - round 2
     - +0.037
     - 0.000
     - 35298
     - +0.102
     - 3 or 4
   * - early notice
     - +0.011
     - 0.000
     - 35989
     - +0.090
     - 5 or 6

The worst path still starts at ``rst_n``, now ending at
``u_pending_buffer.report_entry_valid[1]``, and the worst register path still
runs from the template lookup into the normalizer's fields. The new paths
into ``rec_notice_valid`` and ``u_pending_buffer.reserved`` keep 211 ps and
180 ps. The WNS is 26 ps lower than in round 2, close to the 20 ps by which
placement alone moves the ``rst_n`` paths, and still within the target.

Open points
-----------

Only placement was run, with ideal clocks. Clock tree, routing and the other
corners are not covered.

``rst_n`` is the only decoder input that is not registered at its pin. A pin
register would take the reset fan-out off the port budget, at the cost of one
cycle of reset latency at the partition boundary, which the Walhalla-ARB
interface, Decoder partition section would have to allow.

A frame cut to 16 bytes or fewer that follows a full frame directly still
goes wrong, in the committed RTL and after the fix alike. Its header and end
results reach the frame close before the previous frame has closed and
overwrite the kept results of that frame, so the previous frame's report is
lost. Fixing it needs a second set of kept results in the frame close.
