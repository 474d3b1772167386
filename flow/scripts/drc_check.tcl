# ipm router check of a routed database

read_db $::env(DRC_DATABASE)
set_thread_count $::env(ROUTE_THREADS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
drt::check_drc -output_file $::env(DRC_REPORT)
puts "Check: wrote $::env(DRC_REPORT)"
