.. =====================================================================
.. 019_hold_buffers.rst : where release 1.3's hold buffers go
.. =====================================================================

=============================================
Run 019: hold buffers of release 1.3's layout
=============================================

1 Purpose and inputs
====================

Hold repair left 3,082 hold buffers in release 1.3's final layout against
2,488 in release 1.2's (run 018 counts the 2,148 and 913 of the tree and
global-route stages). This record finds the pins that the buffers serve,
the clock arrivals and path delays behind them at the macro inputs, and
a change of the macro clock feed that needs fewer of them.

The layouts are the ECO stages of runs 018 and 016 (``6_final.def``, DEF
hashes ``0f1691fd`` and ``2a4044c6``), each timed with the parasitics that
sign-off extracted from it, and their tree and global-route databases
with the flow's own estimates. The tables come from::

    make hold-buffers "HOLD_LAYOUTS=r12 r13" HOLD_INPUTS_r12=DIR HOLD_INPUTS_r13=DIR

where each folder holds copies of the final DEF, ``FF.spef``, ``SS.spef``,
``4_cts.odb``, ``5_1_grt.odb`` and the flow's stage logs. The target runs
``flow/hold_buffers.tcl`` once for each corner and stage, in OpenROAD on
the DEF and in the layout tool on the stage databases, and
``scripts/hold_buffers.py`` turns its reports into the tables. The
sessions read the kit's cell libraries of one corner, the two macro views
and ``constraints/bsd_slice_func.sdc`` at a period of 1,000 ps, and they
give release 1.3's sign-off figures again (setup +42.0 ps at SS, hold
+9.9 ps at FF). Hold buffers are the instances that the repair names
``holdN``, and a buffer is counted at the endpoint that its chain ends
on. A chain that ends on a gate is counted at the endpoint of the worst
hold path through that gate.

2 Buffers by endpoint
=====================

The buffers of each stage are given in the following table, from the
flow's logs and the final layout.

============ =========== ===========
Stage        Release 1.2 Release 1.3
============ =========== ===========
placement    14          11
tree         1,051       2,148
global route 1,419       913
ECO          4           10
final layout 2,488       3,082
============ =========== ===========

The buffers of the final layouts are grouped by the endpoint that they
serve in the following table, with those of release 1.3 that placement
and the tree stage inserted. The macro inputs took 488 of the 594 added
buffers.

============================== =========== =========== =================
Endpoints                      Release 1.2 Release 1.3 1.3, tree stage
============================== =========== =========== =================
posterior macro inputs         695         1,017       1,007
traceback macro inputs         499         382         288
lane register file inputs      264         547         469
``u_ingress`` from ``s_axis_`` 555         773         275
``u_expander`` registers       361         72          9
``u_merge`` registers          62          150         61
``u_sequencer`` registers      2           71          23
``u_sorter`` registers         30          19          8
``u_traceback`` registers      13          32          8
other registers and groups     7           19          11
total                          2,488       3,082       2,159
============================== =========== =========== =================

The sorter's count is 19 in release 1.3 as in run 018, and 30 in release
1.2 against the 29 given there. The chains into the sorter all end on
scan inputs in release 1.3. The ``s_axis_`` inputs are the largest group
outside the macros, and their buffers were mostly added at global routing
(466 of 739 at ``s_axis_tdata``).

3 Macro inputs
==============

Both macro views have one timing set, which the flow and sign-off read at
every corner. Every input has a setup and a hold of 50 ps against its
clock, and the outputs follow the clock by 218 ps. The constraints derate
the macros' cell delays by 0.90 and 1.10, which leaves the checks as they
are.

The arrivals at release 1.3's macro inputs at FF are given in the
following table, in ps. The clock is the latest arrival at the macro's
clock pin, the launch is the mean earliest arrival at the registers that
start the worst hold path of each pin, and the requirement is the hold
with the 8 ps uncertainty less the pessimism removed. The bare slack is
the hold slack less the delay of the pin's hold buffers.

=============== ==== ======= ===== ====== ======= ======== ==== ====== ===========
Macro           Pins Buffers Clock Launch Late by Min data Need Median Median bare
=============== ==== ======= ===== ====== ======= ======== ==== ====== ===========
lane 0 bank a   74   121     176.2 124.8  51.4    44.1     51.1 48.8   -35.2
lane 0 bank b   74   109     171.1 124.9  46.2    44.1     51.0 47.6   -29.0
lane 1 bank a   75   113     166.2 122.3  44.0    41.0     53.3 46.2   -33.1
lane 1 bank b   75   103     163.3 122.1  41.2    37.5     53.2 43.5   -32.2
lane 2 bank a   75   64      151.4 122.5  28.9    49.1     52.1 39.9   1.3
lane 2 bank b   75   68      149.2 121.8  27.4    49.1     52.4 36.4   -9.1
lane 3 bank a   76   92      159.5 120.3  39.2    41.8     51.9 38.2   -22.2
lane 3 bank b   76   117     155.3 120.3  35.0    41.8     52.4 42.0   -26.4
posterior 0     138  279     160.5 127.9  32.6    37.3     53.7 38.9   -44.3
posterior 1     138  402     168.1 126.3  41.8    36.3     53.7 54.7   -55.0
posterior 2     99   341     177.3 128.0  49.3    33.4     53.6 74.4   -60.4
traceback lower 138  153     157.7 129.6  28.1    37.1     53.7 40.6   -9.3
traceback upper 138  239     153.6 129.2  24.4    37.1     53.7 39.4   -7.6
=============== ==== ======= ===== ====== ======= ======== ==== ====== ===========

Every macro is clocked after the registers that write it, by 24 to 51 ps.
In release 1.2 the same figure was 17 to 29 ps (22 ps at most on the
posterior macros). The least data delay without buffers, 33 to 49 ps, is
below the requirement of 51 to 54 ps, so a macro input needs padding at
FF even where the macro is clocked with its launching registers. At SS
the same paths take 63 to 99 ps against a requirement of 46 to 50 ps, and
only the clock lateness (34 to 61 ps at SS) makes them fail there. The
typical-only hold of 50 ps at FF and the late macro clocks are thus the
two causes at the macro inputs.

The macro clocks are late because ``flow/clock_repair.tcl`` fed each
macro's buffer from the parent of the nearest register leaf that is not
gated. On release 1.3's tree those leaves lie 37 to 90 um from the
posterior macros, and nine of the thirteen macro buffers hang on one net
(``clknet_leaf_3_clk``), whose far ends switched in 132 to 143 ps at
SS. The other four hang on ``clknet_leaf_14_clk``.

The tree stage saw the macro clocks later still, as the following table
gives at FF, in ps. The tree stage is timed with the placement estimate,
the global-route stage with the route estimate, and the final layout with
extraction.

=============== ========== =========== =========== ============ ============= =============
Macro           Clock tree Clock final Slew tree   Slew final   Buffers tree  Buffers final
=============== ========== =========== =========== ============ ============= =============
posterior 0     184.4      160.5       68.5        34.1         269           279
posterior 1     208.2      168.1       121.1       51.1         402           402
posterior 2     234.5      177.3       179.1       70.9         341           341
lane 0 bank a   206.7      176.2       106.0       54.5         124           121
traceback lower 178.4      157.7       59.5        31.0         152           153
=============== ========== =========== =========== ============ ============= =============

The estimate put the posterior macros' clocks 24 to 57 ps after
extraction, because the long wires from their buffers were given slow
edges. The tree-stage repair padded to that view, and the posterior
inputs end with a median hold slack of 39 to 74 ps at FF against the
10 ps margin. In release 1.2 the tree estimate stood 7 to 10 ps after
extraction at every macro.

4 Proposal
==========

Each macro's clock buffer is fed from the nearest buffer or clock gate
input of the ungated tree and placed beside it (``flow/clock_repair.tcl``
in this change). On release 1.3's tree the rule picks the inputs given
in the following table, in which the estimated move is how much earlier
the macro clock comes at FF and SS. The late bound keeps the buffer's
present output wire and the early bound has none.

=============== ================== ============================================ ==== ======= ======== ======= ========
Macro           Feed now           New input                                    um   FF late FF early SS late SS early
=============== ================== ============================================ ==== ======= ======== ======= ========
lane 0 bank a   clknet_leaf_3_clk  clkbuf_leaf_2_clk/A                          7.1  63.8    72.2     82.9    88.9
lane 0 bank b   clknet_leaf_3_clk  u_merge.g_lane[0].u_lane.read_gate.u_icg     7.5  33.9    41.0     35.1    41.9
lane 1 bank a   clknet_leaf_3_clk  u_sorter.g_list_block[0].list_gate.u_icg     11.7 42.4    50.6     52.9    60.1
lane 1 bank b   clknet_leaf_3_clk  u_merge.g_queue[0].g_slot[0].slot_gate.u_icg 7.5  30.2    34.8     31.7    36.5
lane 2 bank a   clknet_leaf_14_clk u_merge.g_lane[1].u_lane.read_gate.u_icg     11.8 23.6    31.3     34.5    39.6
lane 2 bank b   clknet_leaf_14_clk clkbuf_leaf_18_clk/A                         7.4  0.2     8.0      0.2     8.5
lane 3 bank a   clknet_leaf_14_clk u_merge.g_lane[2].u_lane.read_gate.u_icg     3.3  25.0    32.9     36.3    41.8
lane 3 bank b   clknet_leaf_14_clk clkbuf_leaf_19_clk/A                         4.9  0.0     4.8      0.0     4.9
posterior 0     clknet_leaf_3_clk  u_ingress.queue_gate.u_icg                   10.3 30.3    36.0     31.2    37.2
posterior 1     clknet_leaf_3_clk  u_ingress.capture_gate.u_icg                 24.7 41.9    54.6     57.1    69.0
posterior 2     clknet_leaf_3_clk  u_ingress.capture_gate.u_icg                 51.4 41.9    62.9     57.2    77.9
traceback lower clknet_leaf_3_clk  u_traceback.u_beat_gate.u_icg                8.2  24.4    32.4     40.5    46.9
traceback upper clknet_leaf_3_clk  u_traceback.u_history_gate.u_icg             4.5  16.9    19.0     18.1    20.0
=============== ================== ============================================ ==== ======= ======== ======= ========

The effect on the macro inputs is estimated on the final parasitics in
the following table. A pin takes as many buffers as bring its bare slack
to the margin at FF and at SS, at the median delay of one buffer on the
padded pins (41.2 ps at FF, 88.1 ps at SS). Write setup is the worst
setup slack at the macro inputs at SS, read setup the worst at the
registers that the macro outputs reach at SS, and read hold the worst
hold slack of those paths at FF, all in ps. The model counts 1,673
buffers for the present feeds, where the layout has 1,946, because it
works on the extracted wires alone.

============= ================== ======= =========== ========== =========
Margin (ps)   Feed               Buffers Write setup Read setup Read hold
============= ================== ======= =========== ========== =========
10            present            1,673   90.8        572.1      174.7
10            nearest tree input 793     145.4       601.2      122.9
5             present            1,574   90.9        572.1      174.7
0             present            1,454   146.2       572.1      174.7
============= ================== ======= =========== ========== =========

The new feeds remove about 880 of the macro input buffers (half of them),
and the read paths gain setup at SS. Write setup gains too, because the
buffers that go carry more delay at SS than the clock moves. A smaller
margin at the macro inputs alone saves far less (219 buffers at 0 ps), and
the flow's repair has no margin per pin.

Moving every macro clock by the same time gives the bounds of the rule,
as the following table gives (SS moves are the FF moves times 1.53, the
ratio of the macro clock arrivals).

=============== =============== ======= =========== ========== =========
Earlier, FF     Earlier, SS     Buffers Write setup Read setup Read hold
=============== =============== ======= =========== ========== =========
-20             -30.6           2,236   116.5       541.5      194.7
0               0.0             1,673   90.8        572.1      174.7
30              45.9            744     132.9       618.0      144.7
60              91.8            230     142.5       663.9      114.7
80              122.4           1       111.9       694.5      94.7
=============== =============== ======= =========== ========== =========

A later macro clock, such as a later leaf or a fixed delay in front of
the macro pins, adds buffers. Moving the macros 80 ps earlier at FF would
remove nearly all their buffers and keep at least 94 ps of read hold and
111 ps of write setup, so the rule's moves of up to 72 ps at FF are safe
for setup at 1 GHz.

5 Not done
==========

The proposed ``flow/clock_repair.tcl`` was not run through the flow, so
its tree-stage estimate and its final buffer count are not known. The
moves take each new input's arrival from release 1.3's layout and leave
out the load that a macro buffer adds there. The buffer counts come from
a model with one delay per buffer, not from the repair. The two lane
banks whose nearest input lies on their present net gain nothing. The
``s_axis_`` inputs and the other register groups were counted but not
analysed. Release 1.2's layout was built at 800 MHz, which changes none
of its hold figures.
