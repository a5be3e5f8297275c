# Chain 15 enters u_cluster2 at its scan_in[3] from an undriven net
/^ output \[19:0\] scan_out;$/a wire scan_cut;
/^ sc_cluster u_cluster2 /,/;$/s/\.scan_in({[^,]*,/.scan_in({scan_cut,/
