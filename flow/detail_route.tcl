set build $::env(BUILD_DIR)
set reports $build/reports
file mkdir $reports
set_thread_count $::env(THREADS)

# DETAILED ROUTE
# The plain router keeps every finished clip's design-rule worker until its
# checkerboard colour ends (runs/router_memory.rst): 35 to 46 GB at 6
# threads, and more at 8. flow/detail_route.sh therefore runs it in the
# router's distributed mode on this machine: one worker at THREADS threads
# routes the clips and frees each one's worker as it returns it, a balancer
# passes them on, and this session (ROUTE_ROLE main) holds the design and
# the routed result. The algorithm, clips and order are the plain run's.
set role [expr {[info exists ::env(ROUTE_ROLE)] ? $::env(ROUTE_ROLE) : "plain"}]

switch $role {
  worker {
    run_worker -host 127.0.0.1 -port $::env(ROUTE_PORT)
  }
  balancer {
    add_worker_address -host 127.0.0.1 -port $::env(ROUTE_WORKER_PORT)
    run_load_balancer -host 127.0.0.1 -port $::env(ROUTE_PORT)
  }
  main - plain {
    # The global routing stage saved its guides in the database.
    read_db $build/6_1_grt.odb
    set args [list -output_drc $reports/6_route_drc.rpt -drc_report_iter_step 5 -verbose 1]
    if {$role eq "main"} {
      lappend args -distributed -remote_host 127.0.0.1 -remote_port $::env(ROUTE_PORT) \
        -cloud_size 1 -shared_volume $::env(ROUTE_SHARED)/
    }
    detailed_route {*}$args
    check_antennas -report_file $reports/6_antenna.rpt
    report_design_area
    write_db $build/6_route.odb
  }
  default {
    puts "detail_route: unknown ROUTE_ROLE $role"
    exit 1
  }
}
