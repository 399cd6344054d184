==========
Grid study
==========

The third full pass's whole sign-off run put the static drop at 20.9% on
VDD (146 mV) and 22.6% on VSS (158 mV), against 2% (14 mV). The grid feeds
the M1 and M2 rails only through M2-to-M9 stacks under M9 straps 14 um
apart per net, two cuts wide (about 46 ohm a stack), with no strap layer in
between. This record is a study of other grids, made before the next pass
so that the pass starts from a grid that is known to be better.

Method
======

Scratch sessions, not in the repository, read the placed database of the
third pass (``3_place.odb``), removed the supply wiring, built a candidate
grid with the commands of ``flow/pdn.tcl`` changed one idea at a time, set
the sheet and via resistances that sign-off uses, gave every instance the
power of sign-off's workload (92.7 of 101.7 mW, because the tree and repair
buffers are not in the placed database yet), fed each net at the bump
points of ``flow/bumps.py``, and ran ``analyze_power_grid``. The current
grid gave 147 mV on VDD and 159 mV on VSS, against sign-off's 146 and
158 mV, at the same regfile pins. The routing cost is an estimate from the
size and count of the built shapes, not a router result.

Results
=======

.. list-table::
   :header-rows: 1

   * - grid
     - change
     - VDD worst / mean (mV)
     - VSS worst / mean (mV)
     - M3 / M5 / M6 / M7 tracks blocked
   * - g0
     - current grid
     - 147 / 13.5
     - 159 / 15.8
     - 2.1 / 3.2 / 1.8 / 2.9%
   * - g1
     - narrow M5 straps at 10.8 um and M8 across the core, instead of the
       M2-to-M9 stacks; no macro M8
     - 178 / 7.8
     - not run
     - 2.9 / 4.4 / 0.9 / 0.6%
   * - g2
     - g1 with the macro M8 again
     - 215 / 7.7
     - not run
     - 2.9 / 4.3 / 0.7 / 0.5%
   * - g3
     - g2 with M9 at a 7.2 um pitch
     - 92 / 3.5
     - not run
     - 2.9 / 4.4 / 0.9 / 0.6%
   * - g5
     - g3 with the regfile M8 carried 8 um further east
     - 92 / 3.5
     - not run
     - 2.8 / 4.4 / 0.9 / 0.6%
   * - g6
     - g3 with four-cut stacks on the macro pins
     - 84 / 3.5
     - 47 / 4.6
     - 2.9 / 4.6 / 1.1 / 0.8%

A try with M8 at a 7.2 um pitch over the regfiles left their supply pins
unconnected, and M5 straps over the macros stopped the grid generator
between two RAM macros (PDN-0179). The generator takes no M9 pitch under
7.2 um.

The M5 and M8 mesh with M9 at 7.2 um mends the rows: the share of VDD nodes
over 14 mV falls from 30% to 0.4%, and about 33 mV is left in the rows next
to the south RAM macros. The two state regfiles on the west edge still
miss by far (84 mV on VDD, 47 mV on VSS in g6). Wider macro stacks helped
little, and the difference between the rails at the same macros points at
where their pins meet the straps. The next pass needs that understood
before the grid is fixed.

Not checked: DRC of the new stacks, detailed routing with them, the 29
macro vias that the generator skipped near x = 171 um (PDN-0110), EM, and
VSS on g1 to g5. The feed points change with the M9 pitch (120 VDD and 96
VSS points for g6), so ``make power-sources`` must run again with the new
grid.
