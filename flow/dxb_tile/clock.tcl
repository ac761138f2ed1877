# ============================================================================
# clock.tcl : dxb_tile clock tree
# ============================================================================

# Leaf buffers sit at the centre of clusters of about 20 sinks no wider than
# 20 um, so the tree's current is spread over the tile like the flops. Only
# the few trunk buffers sit near the middle.
clock_tree_synthesis \
  -root_buf BUFx12f_ASAP7_75t_R \
  -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R} \
  -sink_clustering_enable \
  -sink_clustering_size 20 \
  -sink_clustering_max_diameter 20 \
  -balance_levels \
  -repair_clock_nets

# A sink farther than this from its leaf buffer is moved to a nearer leaf of
# the same parent, or gets a leaf of its own (flow/lib/tree_repair.tcl). In
# run 19 two flops 50 um away had 102 ps clock pin slew at TT.
set clock_sink_max_distance 25
