Outline review 1
================

The outline of release 1.5 was reviewed before any layout of it was routed in detail.
The review's sources were the requirements, the architecture plan and a proposal of the
outline: its derivation and figures ("Outline 1"), the columns, bands and macro
positions, the pin groups and pitches of each edge, the grid with the derived M7 pitch,
and the centre-line track counts and overflow of the first placement. It read the kit's
technology LEF, track settings and the SRAM's LEF and Liberty, ran no tool, and checked
the proposal's arithmetic: 398 rows, 4,020 sites, 56.97%, ratio 2.0000, every macro
origin on the site grid and every macro pin on an M4 track.

It gave 16 findings, one a fault in the proposal's figures and nine risks. Each is in
"Furling-LWC design review", section "Release 1.5 outline review", with the run that
answers it or the reason it stays open.

.. code-block:: text

   O1  south/north pins on M5 strap tracks (about 7% of them)        risk   router: 0 violations; sign-off drc, lvs
   O2  core_pll spacing, no buffer on clock ports, bus_ready margin  risk   clock ports unbuffered; insertion 307.5/385.5 ps
   O3  ring and test pins mid-edge in channel 0                      risk   west third has the fewest edges over
   O4  channels 16.58/16.61 um, 416 SRAM pins, tied write masks      risk   read registers kept in channel; ties open
   O5  east halo, first crossbar row under the halo                  note   floorplan check passes
   O6  M7 offset counted from the core origin                        note   drop_straps: a pair over all 8 columns
   O7  expected drop about 1.39% / 1.68%, SRAM strap link            risk   1.29% sign-off, 1.660% at the view's power
   O8  M6 straps at the stock pitch on the congested layer           note   10.8 um tried twice, no repeatable gain
   O9  centre-line capacity overstated (about 2,718, not 4,642)      fault  accepted; 1,334 edges over at global route
   O10 1,345 crossing nets unaccounted for                           risk   overflow nets traced; crossings not classified
   O11 no same-RTL baseline on the old outline                       risk   812 and 586 edges over on release 1.0's outline
   O12 lockstep enable reach depends on the deskew control's place   risk   setup met; routed length not measured
   O13 broadcast 225 to 260 um                                       note   setup met; no slack by source lane
   O14 signals from M2, requirements say M1 to M7                    note   as in releases 1.0 to 1.4
   O15 band densities from synthesis                                 note   placed 66.0/69.7/56.4/62.2% against 65.8%
   O16 new outline changes targets fixed at freeze                   note   own die area goal, pending copy without the row

The answering runs are "Placement 2", "Sign-off 10", "Views 9" and the drop at the SRAM
view's power on the final layout (``make drop_view_power``: 1.660% and 1.640%, 1.182% on
both rails at 1.5 mW per SRAM). O4's tie cells and mirrored upper SRAM, O10's
classification of the crossing nets, O12's routed length and the slacks by slot and by
source lane (O2, O13) were not run and stay open in the README.
