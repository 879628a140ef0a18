Credit flags, placement net weights and the third repair pass
=============================================================

Top 60, the committed sources of record 20, placed at -0.105 ns with a total
of -11.6 ns over 792 endpoints. Its worst family was ``u_arbiter0``'s credit
flags. This record follows the placements made for them. All figures are
from placement (4 threads, SS, func, ideal clocks, placement parasitics) and
rest on the typical-only SRAM and register-file views, so they are
estimates. Runs 62 to 67 start from top 60's netlist, so they differ from
top 60 only in the flow.

Reading the paths
-----------------

In top 60, ``u_arbiter0``'s credit flags and count sat 130 um east of the
decision that updates them::

   u_arbiter0.u_decide.credit_available   DFFHQNx1   x  82.6  y 123.7
   u_arbiter0.u_decide.credit_count[0..7] DFFHQNx1   x 241.4 .. 248.4
   u_arbiter0.credit                      DFFHQNx1   x 249.2  y 118.3
   emit's driver (INVx4)                             x 115.0  y 118.8

The count, its two compares and the flags' final select were placed beside
the registered credit return, about halfway between the record link's pins
on the east edge and the decision. ``emit`` settles at 772 ps, and then
crossed to x 245 and back: 225 ps of gates, buffers and wire. The same logic
of ``u_arbiter1``, whose credit return is short, missed by only 2.6 ps.
Every one of the 565 worst paths into the flag began at the frame registers,
their line copies or the report's first number, and ran through the
withdrawn range's width into ``emit``.

The count and the flags' select have one input from the west (``emit``) and
several from the east (the count's bits, the credit return). Wire length
alone places them anywhere along that line, and the default net weights of
timing-driven placement (two reweights, at most 1.9) did not pull them west.
The global placement log read a worst slack of -0.9 ns at both reweights.

Changes
-------

.. list-table::
   :header-rows: 1

   * - run
     - change
     - WNS (ns)
     - TNS (ns)
     - failing endpoints
     - cells synthesized
   * - top 60
     - committed sources and flow of record 20
     - -0.105
     - -11.6
     - 792
     - 99,300
   * - top 62
     - top 60's global placement, first repair pass with ``-phases "WNS TNS"``
     - stopped
     - stopped
     - stopped
     - 99,300
   * - top 63
     - top 60's global placement, a third repair pass
     - -0.104
     - -1.5
     - 160
     - 99,300
   * - top 64
     - net weights set again at four overflows, up to 5
     - -0.096
     - -4.7
     - 345
     - 99,300
   * - top 66
     - top 64's global placement with a third repair pass
     - -0.096
     - -1.8
     - 129
     - 99,300
   * - top 67
     - top 64 with each arbiter's credit flops as a placement cluster
     - stopped
     - stopped
     - stopped
     - 99,300

- **Third repair pass** (top 63). The second pass had stopped with 741
  failing endpoints. A third one, from the second one's netlist, took the
  TNS from -10.3 to -1.0 ns and the failing endpoints to 58, in about 11
  minutes. The WNS stayed, since the credit path's time is wire.
- **Net weights** (top 64). Timing-driven placement set its net weights at
  overflows 0.64, 0.49, 0.35 and 0.20, and the most critical nets weighed up
  to five times a plain net. Global placement took 12 minutes instead of 6.
  The credit count of ``u_arbiter0`` stayed at x 245, but the TNS fell
  from -11.6 to -4.7 ns.
- **Both** (top 66): -0.096 ns, -1.8 ns over 129 endpoints. Both are in the
  committed flow.
- **Repair phases** (top 62). The WNS phase was still at -0.158 ns after 30
  minutes and 7,200 moves in its first pass, where the default pass ends at
  -0.147 ns in about 6 minutes. It was stopped.
- **Placement cluster** (top 67). With the count and both flags in one
  cluster, global placement put all ten flops at x 242.8, so the flags
  joined the count in the east. It was stopped after global placement.

Top 66's worst families of registers and macro pins (its WNS, -0.096 ns,
is the output port ``scan_out[10]``, see below):

.. list-table::
   :header-rows: 1

   * - family
     - worst slack (ns)
   * - ``credit_available`` and ``credit_scan_copy`` of ``u_arbiter0``
     - -0.086
   * - ``u_arbiter0.u_decide.credit_count``
     - -0.070
   * - ``u_arbiter0`` read address
     - -0.048
   * - ``u_arbiter0.u_commands.u_runs.count``
     - -0.034
   * - every other family
     - -0.018 to 0

Changes to the sources
----------------------

.. list-table::
   :header-rows: 1

   * - run
     - sources
     - WNS (ns)
     - TNS (ns)
     - failing endpoints
     - cells synthesized
   * - top 65
     - top 60, with whether a withdrawn range fits made for both lines from
       the frame registers and chosen by the line at the end (committed
       flow of record 20)
     - -0.300
     - -245
     - 2,702
     - 100,156
   * - top 68
     - top 65, with the replacement range check made for both lines in the
       same way (flow of top 66)
     - -0.165
     - -54.6
     - 1,505
     - 102,779
   * - top 69
     - top 68, with both results, and whether a credit is left with and
       without a sent record, kept as nets
     - -0.125
     - -3.8
     - 117
     - 106,090
   * - top 70
     - top 69, with the count taking a sent record a cycle late from a
       register of ``emit``
     - -0.125
     - -14.1
     - 804
     - 103,927
   * - top 71
     - top 60's sources, committed flow (top 66 again, from synthesis)
     - -0.096
     - -1.8
     - 129
     - 99,300
   * - top 72
     - top 60, with whether a credit is left with and without a sent record
       kept as nets
     - -0.095
     - -1.4
     - 123
     - 100,003

- **Kept compares** (tops 69, 70 and 72). ``credit_left_sent`` and
  ``credit_left_kept`` were nets with the ``keep`` attribute. Synthesis had
  merged the compares of the count into the gates that ``emit`` selects
  with, so that the select stood beside the count. With them kept, the
  select has ``emit`` and two nets as inputs. In tops 69 and 70 the credit
  flags of both arbiters ended between -0.005 ns and +0.007 ns, and the
  count missed by at most 0.003 ns in top 69. In top 72, with this change
  alone, ``u_arbiter0``'s flags still missed by 0.091 ns: the select again
  stood beside the count, and ``emit`` crossed a 23 fF wire to it (76 ps at
  the select) and came back over 20 fF and 30 ps of wire at the flop. The
  change is not kept, because it did not move the select.
- **The width of the withdrawn range side by side** (top 65). It ended at
  -0.300 ns. The flags' worst path then began at the replacement range's
  line copy, whose three buffers took 152 ps, and crossed a chain of 16
  MAJx2 cells. Making the replacement check side by side too (top 68) left
  the frame flags at -0.165 ns. With all new results kept as nets (top 69),
  the built header ``link_built`` of ``u_arbiter0`` became the worst family
  at -0.125 ns: its path starts at the frame line copy of the high number,
  whose three buffers take 177 ps, and runs through 40 gates of the
  withdrawn range's count. In top 66 the same family missed by 0.015 ns.
  Neither change is kept. Both added about 1,700 cells for each arbiter.
- **The count a cycle late** (top 70). The count became a nine-bit total
  with the returned credit added, and a register of ``emit`` takes the
  record off where the count is read. The count then met with +254 ps, but
  the placement ended at -0.125 ns on ``link_built`` as top 69. It is not
  kept.

An assertion in each of these sources held the new results equal to the old
expressions in every simulated cycle (``withdraw_fits``, ``replace_hit``,
the credit flags against ``credit_count != 0``). A copy with the span's
result inverted stopped two of two bench runs at its assertion, and a copy
whose replacement check left out the channel stopped both failure runs. The
top bench passed 11 of 11 runs with assertions on for tops 65, 68 and 70, and
the arbiter co-simulation against ed55bb7 found every output equal for seeds
1 and 11 (20 million cycles each) for the same three.

The netlist's share
-------------------

As in record 20, families that a change does not touch moved by up to
0.1 ns between netlists. The SLVT share after synthesis was 10.4% to 13.4%
in tops 65 to 70. A flow change is judged on one netlist (tops 62 to 67),
where the flow repeats exactly. A source change is judged on what its
target family did, and on the whole only with that caveat.

Top 71, top 60's sources through the flow of top 66, repeated top 66
exactly: -0.096 ns, -1.8 ns over 129 endpoints, hold +0.022 ns. Top 72's
worst families of registers and macro pins, for comparison:

.. list-table::
   :header-rows: 1

   * - family
     - worst slack (ns)
   * - ``credit_scan_copy`` and ``credit_available`` of ``u_arbiter0``
     - -0.091
   * - ``u_arbiter0.u_decide.link_built``
     - -0.038
   * - ``u_arbiter0.u_commands.u_runs.count``
     - -0.032
   * - ``u_arbiter0.u_decide.credit_count``
     - -0.029
   * - ``u_arbiter0`` read address
     - -0.005
   * - every other family
     - -0.018 to 0

Moving the credit logic
-----------------------

No change of the sources above kept ``u_arbiter0``'s credit select beside
the flags in every netlist, so the global placement script now places it.
After global placement, and before the repair, it collects in each arbiter
the credit count's eight flops, the two flags, and every gate that both
depends on the count and feeds the count or a flag (within ten gates), and
moves them to the center of the flags' loads. Detailed placement then
legalizes them there. The count's wire back from the credit return becomes
long, but it has 0.28 ns or more to spare. Top 73 is top 71's netlist with
this step::

   [INFO FLW-0041] u_arbiter0: 75 credit cells moved beside 19 flag loads at 99.9 125.6 um
   [INFO FLW-0041] u_arbiter1: 79 credit cells moved beside 21 flag loads at 414.6 131.0 um

.. list-table::
   :header-rows: 1

   * - endpoint or family
     - top 71 (ns)
     - top 73 (ns)
   * - ``scan_out[10]``, output port
     - -0.096
     - -0.096
   * - ``credit_available`` and ``credit_scan_copy`` of ``u_arbiter0``
     - -0.086
     - +0.010
   * - ``u_arbiter0.u_decide.credit_count``
     - -0.070
     - -0.007
   * - ``u_arbiter0.u_commands.u_runs.count``
     - -0.034
     - -0.040
   * - ``u_arbiter0`` read address
     - -0.048
     - -0.036
   * - TNS, failing endpoints
     - -1.8 ns, 129
     - -1.2 ns, 169
   * - hold
     - +0.022
     - +0.028

The step is in the committed flow. The WNS did not move, because the worst
endpoint of both runs is the output port ``scan_out[10]`` in func mode: the
path from a decoder's ``scan_out`` pin to the port has 348 ps after the
port's 60% budget and takes 444 ps. It was hidden behind the credit flags in
the family counts, which read register and macro pins only. In top 73 the
next endpoints are five more ``scan_out`` ports (-0.077 to -0.033 ns), the
run queue's count (-0.040 ns) and the read address (-0.036 ns).

What is left: the func-mode budget of the ``scan_out`` ports, and the run
queue's count and the read address of ``u_arbiter0`` by up to 0.040 ns.

The committed sources are those of record 20, so their checks there stand.
