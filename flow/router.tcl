# Detailed router settings
# The router runs alone on the machine's 15 cores, at a fixed count so that a run repeats; run r21 found its memory
# set by the window size, not by the thread count.
set router_threads 14

# Route in windows twice the router's size
# The router keeps each finished window's search grid until its whole batch of windows is committed, and a batch
# here is a quarter of the die. A window's grid covers its own area and a 2 um halo on every side, so with the
# router's windows of 7 routing cells (4 um square) a batch held four times its area in grids and the first route
# peaked at 47 GB. Windows of 14 cells hold 2.25 times. Run r21 measured the first pass both ways, and with 4 threads
# and without decaps; only the window size moved the memory.
# The router takes a window size only in its step mode, so route_detailed runs the router's own schedule of passes
# (size, offset, maze iterations, DRC, marker and fixed shape costs, marker decay, rip-up mode, guide following) with
# every 7-cell window and its offset doubled, and stops where the router stops: at no violation, or after
# end_iteration. The router's own widening of windows after congested passes is not available in step mode.
set router_window_scale 2
set router_schedule {
    {7  0  3  8   0   8 0.950 ALL     1}
    {7 -2  3  8   8   8 0.950 ALL     1}
    {7 -5  3  8   8   8 0.950 ALL     1}
    {7  0  8  8  32  16 0.950 DRC     0}
    {7 -1  8  8  32  16 0.950 DRC     0}
    {7 -2  8  8  32  16 0.950 DRC     0}
    {7 -3  8  8  32  16 0.950 DRC     0}
    {7 -4  8  8  32  16 0.950 DRC     0}
    {7 -5  8  8  32  16 0.950 DRC     0}
    {7 -6  8  8  32  16 0.950 DRC     0}
    {7  0  8 16  32  24 0.950 DRC     0}
    {7 -1  8 16  32  24 0.950 DRC     0}
    {7 -2  8 16  32  24 0.950 DRC     0}
    {7 -3  8 16  32  24 0.950 DRC     0}
    {7 -4  8 16  32  24 0.950 DRC     0}
    {7 -5  8 16  32  32 0.950 DRC     0}
    {7 -6  8 16  32  32 0.950 DRC     0}
    {7 -3  8  8  32  32 0.950 ALL     0}
    {7  0  8 32  32  32 0.950 DRC     0}
    {7 -1  8 32  32  32 0.950 DRC     0}
    {7 -2  8 32  32  80 0.950 DRC     0}
    {7 -3  8 32  32  80 0.950 DRC     0}
    {7 -4  8 32  32  80 0.950 DRC     0}
    {7 -5  8  8  32  80 0.950 NEARDRC 0}
    {7 -6  8 32  32  80 0.950 DRC     0}
    {5 -2  8  8  32  80 0.950 ALL     0}
    {7  0  8 64  64  80 0.950 DRC     0}
    {7 -1  8 64  64  80 0.950 DRC     0}
    {7 -2  8 64  64  80 0.950 DRC     0}
    {7 -3  8 64  64  80 0.950 DRC     0}
    {7 -4  8  8  32 400 0.950 NEARDRC 0}
    {7 -5  8 64  64 400 0.950 DRC     0}
    {7 -6  8 64  64 400 0.950 DRC     0}
    {3 -1  8  8  32 400 0.950 ALL     0}
    {7  0  8 128 128 400 0.950 DRC    0}
    {7 -1  8 128 128 400 0.950 DRC    0}
    {7 -2  8 128 128 400 0.950 DRC    0}
    {7 -3  8  8  32 400 0.950 NEARDRC 0}
    {7 -4  8 128 128 400 0.950 DRC    0}
    {7 -5  8 128 128 400 0.950 DRC    0}
    {7 -6  8 128 128 800 0.990 DRC    0}
}

# Run the schedule in step mode
# With incremental set, the first three passes rip up only what they must, as the router does on a database that
# already holds wires.
proc route_detailed {drc_report end_iteration incremental} {
    global router_schedule router_window_scale
    set modes {DRC 0 ALL 1 NEARDRC 2 INCR 3}
    detailed_route -output_drc $drc_report -single_step_dr -verbose 1
    set iteration 0
    foreach pass $router_schedule {
        lassign $pass size offset maze_iterations drc_cost marker_cost fixed_cost decay mode follow_guide
        if {$size == 7} {
            set size [expr {$size * $router_window_scale}]
            set offset [expr {$offset * $router_window_scale}]
        }
        if {$mode eq "ALL" && $incremental && $iteration <= 2} {
            set mode INCR
        }
        drt::step_dr $size $offset $maze_iterations $drc_cost $marker_cost $fixed_cost $decay [dict get $modes $mode] $follow_guide
        set violations [detailed_route_num_drvs]
        puts "route: pass $iteration, windows of $size cells at offset $offset, $mode, $violations violations"
        incr iteration
        if {$violations == 0 || $iteration > $end_iteration} {
            break
        }
    }
    drt::step_end
}
