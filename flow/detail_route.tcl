set build $::env(BUILD_DIR)
set reports $build/reports
file mkdir $reports
set_thread_count $::env(THREADS)

# The global routing stage saved its guides in the database.
read_db $build/6_1_grt.odb

# DETAILED ROUTE
# The router's memory grows with its threads: at 8 threads the first pass
# took 46 GB and the second was killed for lack of memory on a 47 GB machine,
# so the stage runs at ROUTE_THREADS.
detailed_route -output_drc $reports/6_route_drc.rpt -drc_report_iter_step 5 -verbose 1
check_antennas -report_file $reports/6_antenna.rpt
report_design_area

write_db $build/6_route.odb
