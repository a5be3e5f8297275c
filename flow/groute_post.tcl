# Global route again after the repairs
# The repairs of this stage move and add cells, and the incremental
# reroute after them runs only three passes of its own, which left about
# 85 gcell edges over capacity in the cluster where a full route of the
# same placement leaves none or few. The guides for detailed routing are
# written again from the full route.
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_final.rpt \
  {*}$::env(GLOBAL_ROUTE_ARGS)
estimate_parasitics -global_routing
write_guides $::env(RESULTS_DIR)/route.guide
