# Spare cell settings

# Cells in every cluster, master and count. Two reset scan flops with a mux
# and a clock gate make a new register with its hold and its enable. The
# gates are the kinds that the release 1.1 change added, inverters foremost
# (12 of its 36 cells), with an exclusive-nor and a buffer besides.
set spare_cluster_cells {
  sg13g2_sdfrbpq_1 2
  sg13g2_slgcp_1 1
  sg13g2_mux2_1 1
  sg13g2_inv_1 3
  sg13g2_nand2_1 1
  sg13g2_nor2_1 1
  sg13g2_a21oi_1 1
  sg13g2_o21ai_1 1
  sg13g2_a22oi_1 1
  sg13g2_xnor2_1 1
  sg13g2_buf_2 1
}

# Every spare input is held low by a tie cell of its own cluster
set spare_tie_cell sg13g2_tielo
set spare_tie_fanout 8

# Clusters cover every register and clock gate within this radius, counted
# on a grid, once the clock tree is built. A target still further than the
# second figure from every cluster as placed, because a cluster had to step
# aside, gets a cluster of its own. The routed layout is measured against
# 200 um, and the rest takes up the legalizations still to come.
set spare_radius 160
set spare_grid 20
set spare_reach 175

# Cells of a cluster stand in rows of about this width, um, and a cluster
# that meets a macro, another cluster or a fixed cell moves up to this many
# steps of a row or 2 um away
set spare_row_width 30
set spare_search 12
