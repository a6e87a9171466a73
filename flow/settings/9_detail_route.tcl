# ============================================================================
# 9_detail_route.tcl
# Detailed routing settings
# ============================================================================

set drt_end_iteration 64

# The router runs alone, so it takes the machine's cores. Its result depends
# on the thread count, which is pinned here and not taken from the host.
set drt_threads       12

# Extraction rules of the ECO and final stages
set rcx_rules         $platform_dir/rcx_patterns.rules
