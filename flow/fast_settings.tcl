# SETTINGS OF THE 1474.56 MHZ GRADE
# Sourced after the base grade's settings, whose values stand unless set again here.

# CONSTRAINTS
set constraints_func constraints/fast/func.sdc

# ROUTED REPAIR
# The hold repair keeps 8 ps of setup in hand on the flow's extraction, since sign-off read the
# stream input m_axis_tready's paths about 3 ps slower than the flow does, and at +1.6 ps they
# missed there.
set eco_setup_margin 8

# CLOCK TREE
# The grade's tree met its insertion with clusters of 20 um (337 ps at the tree builder's estimate,
# run 033), so it keeps them.
set cts_cluster_diameter 20

# SPARE CELLS
# The grade's logic uses SLVT, so part of each group is SLVT: one inverter, buffer, NAND2, NOR2
# and XNOR2 in place of an LVT or RVT one, with the group's 27 cells as in the base grade. Spare
# flops stay LVT and RVT, as every flop does.
set spare_kinds {
  sdfh  {SDFHx1 L R}
  inv   {INVx1 SL L R}
  buf   {BUFx2 SL R}
  and2  {AND2x2 L R}
  and3  {AND3x1 R}
  nand2 {NAND2x1 SL R}
  nand3 {NAND3x1 L R}
  nor2  {NOR2x1 SL R}
  nor3  {NOR3x1 R}
  ao21  {AO21x1 R}
  oai21 {OAI21x1 R}
  ao22  {AO22x1 R}
  xnor2 {XNOR2x1 SL L R R}
}
