===================
Clock trunk study
===================

The clk_core tree of Farsund-SBM clocks 33,943 sinks (33,931 register clock
pins and 12 macro clock pins) at 1066.7 ps from the clk_core pin in the
middle of the north edge, at (188.4, 188.4) um on a core of 374.8 by 186.3
um. The tree builder's structure reached about 450 ps of insertion at SS in
every full pass, and its best scratch build, build 5 of record Clock
insertion study, reached 418.0 ps. This study replaces that structure with
a designed tree, ``flow/trunk.tcl``, which ``flow/cts.tcl`` sources in
place of its ``clock_tree_synthesis`` call. Eight builds were made in a
scratch folder from the fifth pass's placed database (RTL of commit
3ecbf71) on three threads, and measured with ``scripts/clock_report.py`` on
``4_2_schedule.odb``. Every figure is a tree-stage estimate with placement
parasitics on that placement. Nothing was routed. The study's scripts
(``flow/trunk.tcl``, ``flow/trunk_spef.py`` and its changes to the tree,
clock repair and schedule stages) are kept on the branch ``clock-trunk``
(commit c30ce7a) and are not in the flow of the main line, because the
tree does not yet hold through clock repair.

The tree
========

Builds 6 to 8 hold these stages, from the pin down:

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - placed
   * - root mux
     - 1 AO22x2_ASAP7_75t_SL, with its select inverter
     - at the clk_core pin
   * - first drivers
     - 2 BUFx24_ASAP7_75t_SL
     - at the pin, one for each half of the core
   * - branch drivers
     - 8 BUFx24_ASAP7_75t_SL
     - at the two level-1 nodes, (94.8, 93.7) and (282.1, 93.7) um
   * - tap drivers
     - 55 BUFx24_ASAP7_75t_SL
     - at the eight level-3 nodes
   * - tap trees (tree builder)
     - 295 BUFx24_ASAP7_75t_SL, a root buffer and one leaf level per tap net
       (and 17 for cfg_clk from build 7 on)
     - root buffer at the centre of its region's leaf cells
   * - leaf cells
     - 2,043 ICGx8DC_ASAP7_75t_SL (the 206 clock gates and 1,837 copies),
       308 BUFx12f_ASAP7_75t_SL for the ungated registers
     - at the centroid of their cluster (at most 32 registers over at most
       30 um, width plus height)
   * - macro taps (skew schedule)
     - 12 BUFx24_ASAP7_75t_SL (build 6 to 8)
     - next to the driver of the net they tap

The core is halved across its longer side six times, which gives 64
regions of 46.9 by 46.6 um, of which 55 hold leaf cells. Each trunk buffer
sits at the node above its own and drives one branch, so the first drivers
run 187 um to the level-1 nodes, the branch drivers 94 um to the level-3
nodes and the tap drivers 70 um to their regions. Only the 55 tap nets go
to the tree builder (``-clk_nets``), and the trunk is held FIRM while it
runs, because the builder moves the drivers of its nets to the centre of
their loads. Every register then sits behind exactly one leaf cell, so the
gated and the ungated registers are at the same depth.

The gated nets are not listed. A probe on the placed database gave the
builder a 10-register leaf net, and it came back with a root buffer and two
leaf buffers::

  [INFO CTS-0098] Clock net "test_leaf_0"
  [INFO CTS-0099]  Sinks 11
  [INFO CTS-0102]  Path depth 2 - 2

Every listed gated net would therefore put two more stages under its gate
copy than under a leaf buffer. Each gate copy drives its own cluster
directly instead, and the worst register clock pin at TT is 33.2 ps (builds
2 to 7) against the limit of 60 ps.

Trunk wires and their estimate
==============================

The kit's technology LEF makes M2 to M7 RECTONLY and gives each layer a
width table (LEF58_WIDTHTABLE). A double width is not in it: M6 and M7
allow 0.032 um and then 0.160, 0.288 um and up, and the spacing table asks
0.072 um beside any wire wider than 0.033 um. This is, besides the Rect
Only markers of the fourth pass, why the flow's clock rule keeps the
default width and doubles the spacing only. The trunk nets get a rule of
their own, ``clock_trunk``, with 0.160 um at 0.144 um spacing on M6 and M7
and the double-spacing rule below M6, where they only drop to their pins.
Like ``clock_double`` it is assigned in ``flow/cts_repair.tcl`` after
repair.

The placement estimate has one clock wire setting for all nets. The trunk
nets are therefore estimated per net: the stage writes one estimate with
every clock net on M5, as the flow sets it, and one with the trunk at
0.00237 kohm/um and 0.352 fF/um horizontal, 0.00251 kohm/um and 0.294 fF/um
vertical, and ``flow/trunk_spef.py`` merges the trunk nets of the second
into the first. The resistance is the M6 and M7 figure of the platform
scaled by width. The capacitance is twice the default-width figure, since
the kit has no extraction rule for that width. From build 3 on, every
estimate in the tree stage (``estimate_tree_parasitics``) is the merged one,
and ``clock_report.py --spef`` reads the merged SPEF that the stage writes
beside ``4_2_schedule.odb``. The report without ``--spef`` puts every clock
net on M5 at the default width. That figure is given in brackets below, and
it stays over the limit, because a 187 um branch at 19.3 ohm/um costs more
than a buffer.

The round trip through a SPEF has a hazard. A net named like an instance
(the skew schedule named each tap buffer and its net ``skew_tap_N``, and
the scan-enable tree does the same) has nodes such as ``skew_tap_11:3``,
which the reader takes for a pin of the instance and drops (STA-1652), so
such a net loses its wire. Until build 7 the twelve macro taps, and in
builds 1 to 3 the gate taps, were therefore timed without wire, and their
offsets in the table are void. Build 7 names the tap nets ``..._net``. The
scan-enable nets are held constant in the functional mode, and their
warnings remain.

Builds
======

Insertion is the latest clk_core sink at SS with the merged estimate (all
clock nets on M5 in brackets), skew is among unscheduled sinks, "off"
counts the 12 scheduled macro clock pins more than 20 ps from intent at
SS (void where the tap nets lost their wire), and slew is the worst
register clock pin at TT.

.. list-table::
   :header-rows: 1

   * - build
     - change
     - insertion SS (ps)
     - skew SS / FF (ps)
     - off
     - slew TT (ps)
   * - 1
     - H-tree with a buffer at the pin and at levels 0, 1, 3 and 5, tap
       nets to the tree builder, gate balance, stage estimates on M5
     - 410.3 (436.8)
     - 104.7 / 86.6
     - void
     - 32.6
   * - 2
     - the pin's buffer drives to level 1, four tap drivers at each level-3
       node, no dummy loads
     - 409.8 (460.2)
     - 151.1 / 112.3
     - void
     - 33.2
   * - 3
     - every buffer at the node above its own (levels 1, 3, 5), gate taps
       kept off the trunk, stage estimates merged
     - 346.1 (439.6)
     - 98.4 / 81.2
     - void
     - 33.2
   * - 4
     - as 3, no gate balance
     - 322.4 (423.1)
     - 64.5 / 59.3
     - void
     - 33.2
   * - 5
     - as 4, tap depth 6 (55 tap nets instead of 28)
     - 312.0 (415.0)
     - 58.5 / 47.6
     - void
     - 33.2
   * - 6
     - as 5, macro taps of BUFx24 SLVT reaching 150 um
     - 311.7 (413.2)
     - 58.2 / 48.3
     - void
     - 33.2
   * - 7
     - as 6, cfg_clk listed for the tree builder, tap nets named apart from
       their buffers
     - not reported
     - not reported
     - 10 (in the stage)
     - not measured
   * - 8
     - as 7, macro taps named as trunk buffers, for the wide rule
     - 312.9 (399.8)
     - 54.4 / 43.3
     - 8
     - 33.2 (macro pins 16.3 to 305.0)

Build 1 had nine cells on its worst paths. Its four trunk stages took 38 to
60 ps each, and the tap buffer and the tree builder's root buffer sat side
by side at the centre of each region (37.0 ps for a load of 3.0 fF).
Build 2 took out the centre buffer and put the tap drivers at the level-3
nodes, but the stage still estimated the trunk on M5, and the gate balance
hung the tap buffers of 279 gates on trunk nets (``clk_tap_9`` drove 69
pins, 183 fF, in 92.3 ps). Build 3 gave every trunk buffer a single branch,
estimated the trunk as it is meant to be routed, and kept the gate taps
off the trunk. Its tree came out at 257.9 to 320.2 ps, but the gate
balance then moved 248 of the 2,043 gates, each behind a tap buffer, and
widened that to 247.8 to 341.4 ps::

  [INFO FLW-0070] clk_core register clock pins at SS: mean 289.3 ps, 257.9 to 320.2 ps
  [INFO FLW-0076] 248 clock gates more than 15 ps from the mean
  [INFO FLW-0070] clk_core register clock pins at SS: mean 291.4 ps, 247.8 to 341.4 ps

With the gate copies at one depth, the balance has nothing to correct, and
build 4 leaves it out (comment in ``flow/cts.tcl``). Its worst path showed
the next limit: a leaf level of the tree builder driving 20 leaf cells
(ICGx8DC inputs are 5.9 fF each) with 82.9 ps of slew, which made the
leaf buffer behind it take 38.1 ps. The builder stops splitting at 15
sinks a region whatever ``-sink_clustering_size`` says (CTS-0032), so
build 5 halved the regions instead. The staging macros were left at
-79.2 and -76.3 ps against -100 ps in builds 4 and 5: the trunk branches
toward them end 122 and 134 um from their pins, beyond the taps' reach of
120 um, so build 6 lets the macro taps reach 150 um with a stronger buffer.
Build 6 passed ``clock_report.py`` with all twelve pins within 7.9 ps, but
only because its macro tap nets had lost their wire in the SPEF (see
above). It also left cfg_clk without a tree: with ``-clk_nets`` the
builder touches no other net, and the clk_cfg mux drove its 119 sinks at
up to 280 ps of slew. Build 7 corrects both, and its stage then measured
the macro pins honestly::

  [INFO FLW-0075] u_spill.u_staging.g_half\[0\].u_macro.u_macro/clk: offset -4.4 ps, intent -100.0 ps
  [INFO FLW-0075] u_spill.u_admission.g_bank\[1\].u_state.u_macro/rclk: offset -3.2 ps, intent -100.0 ps
  [INFO FLW-0075] u_refetch.u_landing.g_bank\[0\].u_low.u_macro/clk: offset -87.1 ps, intent -100.0 ps

A macro clock pin takes 25 fF, and a tap buffer at a trunk driver reaches
it only over 30 to 150 um of clock wire, so the early taps of the trunk
arrive too late at the pin. Build 8 named the macro taps as trunk buffers
so that their wires would take the wide rule, but the offsets stayed as in
build 7 and the macro pins saw up to 305.0 ps of slew at TT; the cause was
not found in the time of this study. Its register tree is unchanged and is
the best measured one: 312.9 ps at SS with skew 54.4 / 43.3 ps. Build 8's
change is not kept, and the flow holds build 7.

Worst path
==========

Build 8's latest register clock pin, stage by stage at SS with the merged
estimate (late arrivals, each delay with the wire before the cell):

.. list-table::
   :header-rows: 1

   * - stage
     - fanout
     - delay (ps)
     - arrival (ps)
   * - clk_core port and root mux (AO22x2 SLVT, 70.8 ps output slew)
     - 2
     - 30.9
     - 30.9
   * - first driver ``clk_trunk_1_0``, 187 um to the level-1 node
     - 4
     - 44.3
     - 75.2
   * - branch driver ``clk_trunk_3_19``, 94 um to the level-3 node
     - 8
     - 62.9
     - 138.1
   * - tap driver ``clk_trunk_6_22``, 70 um to its region
     - 1
     - 43.6
     - 181.7
   * - tree builder's root buffer
     - 8
     - 33.8
     - 215.4
   * - tree builder's leaf level (89.4 ps output slew)
     - 22
     - 56.5
     - 271.9
   * - leaf buffer ``clk_leaf_197`` (BUFx12f SLVT)
     - 10
     - 39.3
     - 311.3
   * - wire to ``u_schedule.u_window.pick_valid$_SDFFE_PP0P_/CLK``
     -
     - 1.6
     - 312.9

Two stages limit the register tree. The branch driver takes 62.9 ps
because the 187 um first branch arrives with a slow edge and the driver
carries its own 94 um branch and eight tap-driver inputs. The tree
builder's leaf level drives 22 leaf cells (ICGx8DC inputs take 5.9 fF
each), and its 89.4 ps edge makes the leaf cell behind it take about 39 ps
instead of about 25. Builds 4 to 8 show the same two stages.

Counts
======

Build 8 has 2,742 cells that drive clock nets, 2,741 of them SLVT:

.. list-table::
   :header-rows: 1

   * - cell
     - count
     - area (um2)
   * - AO22x2_ASAP7_75t_SL (root mux)
     - 1
     - 0.1
   * - BUFx24_ASAP7_75t_SL (65 trunk, 312 tree builder with clk_cfg's,
       12 macro taps)
     - 389
     - 170.1
   * - BUFx12f_ASAP7_75t_SL (leaf buffers)
     - 308
     - 80.8
   * - ICGx8DC_ASAP7_75t_SL (206 gates, 1,837 copies)
     - 2,043
     - 1,430.9

The clk_cfg mux stays LVT. SLVT comes to 2,753 of 137,402 cells (2.0%),
against the limit of 28%. The gates take 1,373.8 um2 more than the 206
ICGx2 they replace. The specification still keeps clock buffers LVT, so
it needs a revision before this tree goes into a full pass.

Next stage
==========

``flow/cts_repair.tcl`` ran once, on build 6, before its clk_cfg and
macro tap faults were found, so its figures judge neither the final tree
nor the stage. It split no leaf, tapped 25 leaves, restitched the chains
with 2,350 links between leaves, inserted 495 buffers for slew and
capacitance and 355 hold buffers, and stopped hold repair with RSZ-0064::

  [INFO FLW-0060] 4_cts slow setup: WNS 14.3 ps, TNS 0.0 ps
  [INFO FLW-0060] 4_cts slow hold: WNS -7.5 ps, TNS -7.5 ps
  [INFO FLW-0060] 4_cts fast setup: WNS 181.1 ps, TNS 0.0 ps
  [INFO FLW-0060] 4_cts fast hold: WNS -60.7 ps, TNS -13516.6 ps

The SS hold misses are clk_cfg paths behind the untreed mux. The FF hold
misses end at the staging macro's write data, whose clock arrived through
``skew_tap_11`` over 136.4 ps of wire at 309.0 ps of slew once the tap net
had been renamed and estimated correctly. Before repair the gate copies'
enables were the worst setup paths (-95.7 ps at
``u_refetch.u_merge.u_out_gate.u_icg_leaf7/ENA``), and repair closed them
to +10.3 ps. The trunk rule went on 65 nets and the double-spacing rule on
173 (FLW-0063, FLW-0062). The tree does not hold after this stage.

Not checked
===========

- Macro clock offsets. No build puts the twelve macro pins within 20 ps of
  intent with a correct estimate. The early pins need taps that reach them
  over a wide wire or a tap branch of the trunk of their own.
- The rerun of ``flow/cts_repair.tcl`` on build 7 or 8, hold repair at FF
  on the macro inputs, and the cost of the gate copies in enable timing,
  scan restitching and the equivalence check.
- Routing. Whether the 0.160 um rule routes without Rect Only markers, and
  whether the router keeps the trunk on M6 and M7 (the flow's clock layers
  are M5 to M7), were not checked. The trunk's capacitance is an assumed
  figure.
- The specification and ``doc/skew_schedule.rst`` still describe the tree
  builder's tree, LVT clock buffers and the gate balance.
- Not tried: giving every gated net to the tree builder as a full build,
  ICGx4 or ICGx5 SLVT gates for small clusters (less input capacitance on
  the leaf level and about 800 um2 less area), a designed last level
  instead of the builder's, and shorter first branches.
