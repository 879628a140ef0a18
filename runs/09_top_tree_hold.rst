Top hold behind gated branches, tie cells and register names
============================================================

The top was not routed again in this run. The work went into the causes of
the routed top's hold, slew and proof misses, judged on the clock-tree and
global-route databases of the mended tree stage (runs/08_top_route.rst, top
11). Every figure rests on the typical-only SRAM views and is an estimate.

Hold behind gated branches
--------------------------

The tree stage's hold repair stops with RSZ-0064 at -142 ps. Of the 900
endpoints left under 0 ps, 288 are scan inputs, 552 are data inputs and 52
are decoder inputs. The worst path shows the cause: the capturing register
of ``u_link_out0`` sits behind a clock gate and three more tree levels, so it
is clocked 150 ps after the arbiter register that launches the path, while
the scan input has 887 ps of setup slack::

   262.309 ^ clkbuf_leaf_240_clk_core/Y         (launch, FF)
   305.405 ^ _144174_/GCLK (ICGx1_ASAP7_75t_L)  (capture, FF)
   405.666 ^ clkbuf_leaf_16__079448_/Y
    -99.509   slack (VIOLATED)                   (hold, FF, placement parasitics)
    887.297   slack (MET)                        (setup, SS)

A buffer chain ahead of each failing scan or decoder input alone, placed with
``insert_buffer -load_pins``, crashed OpenROAD (signal 11 in
``dbBlock::makeNewInstName`` under ``insertBufferBeforeLoad``) on the first
pin, so it is not in the flow. Balancing the gated branches against the free
ones in the tree, or such buffers placed by odb, is the next step.

Tie cells
---------

Synthesis leaves one tie cell of each kind for the whole block, so one TIEHI
was wired to 37 reset synchronizer pins across the die (2.07 ns of slew at
signoff). The global-route stage now separates them before routing
(``repair_tie_fanout``): 164 TIEHI and 2 TIELO cells, 372 um of total
displacement. On global-route parasitics, from the same tree database:

.. list-table::
   :header-rows: 1

   * - global route
     - slew pins over
     - worst slew (ns)
     - setup WNS SS (ns)
     - hold SS (ns)
     - hold FF (ns)
   * - one tie cell each
     - 963
     - 2.071 (tie net)
     - -2.913
     - -0.146
     - -0.100
   * - a tie cell beside each load
     - 1,061
     - 1.401 (``clone_1__143904_/ENA``)
     - -2.959
     - -0.148
     - -0.104

The tie nets are gone. The other differences come from a different global
route: 249 pins are new in the list and 151 left it. ``repair_design`` on the
global routes, as a remedy for the rest, stopped twice with EST-0104
(inconsistent parasitics state), once with ``pin_access`` ahead of the
route, so slew is only counted there.

Register names in synthesis
---------------------------

The top's rtl proof has 737 registers of the RTL without a partner and 716
unnamed in the netlist. Reading the synthesis log shows that ``memory_dff``
folds 50 address registers (``overload``, ``silent``, ``park_count`` and the
queue ``storage`` arrays among them) into memory read ports, and
``memory_map`` rebuilds them as 42 flops with internal names. ``fsm`` recodes
``u_cfg_bridge.core_state`` as one-hot, and 46 equal registers are merged into
a twin (43 request registers of ``u_arbiter1`` into ``u_arbiter0``'s). A
synthesis with ``-nofsm -nordff`` leaves no unnamed flop, for 1.1% more cells
(86,158 against 85,206) and WNS within 23 ps at synthesis (ideal clocks). The
proof needs the final netlist, so the change waits for the next layout and is
not in the flow yet.

Sign-off's parasitics check
---------------------------

``signoff run signoff/arb_top.toml --only parasitics`` with signoff 1.6d on
the routed top again reports the ten serial PHY inputs that meet the PHY's
pins by overlap. The row stays pending with ``make check-phy-pins`` in its
place. The decoder's timing views were already written one corner to a
session, from constraints without ``set_driving_cell``.
