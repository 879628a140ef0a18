PHY receive clock in OpenSTA
============================

The receive clocks ``clk_rx0`` to ``clk_rx3`` are created on the output pins
``u_phy/rx_clk[n]`` of the PHY macro, and every lane output is launched by a
``rising_edge`` arc from its own ``rx_clk[n]`` pin in the PHY Liberty views.
This run shows that OpenSTA times such paths and that the SS clock-to-out of
180 ps appears in the path.

The case is ``tests/cases/phy_clock_case.v``: the PHY drives ``rx_data[0]``
through a ``BUFx2_ASAP7_75t_R`` into a ``DFFHQNx1_ASAP7_75t_R`` clocked by
``rx_clk[0]``, read with the kit's RVT SS libraries and ``views/rx_phy_ss.lib``.
The script exits non-zero when the path has no launching clock.

Command, from the repository root::

    sta -no_init -exit scripts/sta_phy_clock.tcl

Result (OpenSTA 3.1.0), exit status 0::

    Startpoint: u_phy (rising edge-triggered flip-flop clocked by clk_rx0)
    Endpoint: u_word (rising edge-triggered flip-flop clocked by clk_rx0)
       Cap   Slew  Delay   Time   Description
              0.0    0.0    0.0   clock clk_rx0 (rise edge)
       0.4    0.0    0.0    0.0 ^ u_phy/rx_clk[0] (rx_phy)
       0.5   17.1  180.0  180.0 ^ u_phy/rx_data[0] (rx_phy)
       0.5   10.6   25.5  205.5 ^ u_buffer/Y (BUFx2_ASAP7_75t_R)
                          205.5   data arrival time
                         2248.9   slack (MET)
    PASS: u_phy/rx_data[0] launched by clk_rx0

The hold path is timed too (180.0 ps from the PHY, slack 194.6 ps).

OpenSTA prints ``Warning 1212: ... timing group from output port`` once for
each lane output arc while it reads the view, because the related pin of the
arc is an output. The arc is kept and the path is timed, as above, so the
warning is harmless. The kit's own SLVT library gives the same warning. Making
``rx_clk`` an inout pin silences it, but the Liberty would then disagree with
the LEF and the behavioural model, which give ``rx_clk`` as an output, so the
output model stands.

Not covered by this run: propagated clock latency from the macro pin through
the clock tree (ideal clocks here), and the TT and FF views, whose arcs have
the same form (110 ps and 40 ps, checked by ``scripts/check_phy_views.py``).
