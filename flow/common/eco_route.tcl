# Detailed routing after a repair on a routed database
#
# The detailed router keeps a net's wires only when it has seen them in an
# earlier call of the same session. Started afresh on a repaired database,
# it took every net for unrouted and stopped with broken nets (DRT-0206).
# eco_route_start is that earlier call, with no work in it, and must come
# before any repair or rename.

proc eco_route_start {route_args report} {
  detailed_route {*}$route_args -droute_end_iter 0 -output_drc $report
}

# The router's own schedule, stepped by hand. Its third pass, with the route
# boxes shifted by five cells, stopped every full run on the top with
# DRT-1231 on the same flop's scan enable pin: the pin crosses a box edge
# there and all its access points lie outside the box. A net with wires that
# the router has seen is included in those early passes whatever the repairs
# did, so the pass is left out. The passes after it work only around
# markers, and one that stops on such a pin is skipped. The rows are the
# router's (size, offset, maze iterations, DRC, marker and fixed shape
# costs, marker decay, rip-up mode, guides), with its rip-up modes 3
# (incremental), 0 (DRC) and 2 (near DRC) and its shape and marker costs of
# 8 and 32. Its passes that rip up everything are left out too.
proc eco_route {route_args report label} {
  set shape 8
  set marker 32
  set passes [list \
    [list 7 0 3 $shape 0 $shape 0.95 3 1] [list 7 -2 3 $shape $shape $shape 0.95 3 1]]
  foreach {drc mark fixed decay offsets mode} [list \
      $shape $marker [expr {2 * $shape}] 0.95 {0 -1 -2 -3 -4 -5 -6} 0 \
      [expr {2 * $shape}] $marker [expr {3 * $shape}] 0.95 {0 -1 -2 -3 -4} 0 \
      [expr {2 * $shape}] $marker [expr {4 * $shape}] 0.95 {-5 -6} 0 \
      [expr {4 * $shape}] $marker [expr {4 * $shape}] 0.95 {0 -1} 0 \
      [expr {4 * $shape}] $marker [expr {10 * $shape}] 0.95 {-2 -3 -4} 0 \
      $shape $marker [expr {10 * $shape}] 0.95 {-5} 2 \
      [expr {4 * $shape}] $marker [expr {10 * $shape}] 0.95 {-6} 0 \
      [expr {8 * $shape}] [expr {2 * $marker}] [expr {10 * $shape}] 0.95 {0 -1 -2 -3} 0 \
      $shape $marker [expr {50 * $shape}] 0.95 {-4} 2 \
      [expr {8 * $shape}] [expr {2 * $marker}] [expr {50 * $shape}] 0.95 {-5 -6} 0 \
      [expr {16 * $shape}] [expr {4 * $marker}] [expr {50 * $shape}] 0.95 {0 -1 -2} 0 \
      $shape $marker [expr {50 * $shape}] 0.95 {-3} 2 \
      [expr {16 * $shape}] [expr {4 * $marker}] [expr {50 * $shape}] 0.95 {-4 -5} 0 \
      [expr {16 * $shape}] [expr {4 * $marker}] [expr {100 * $shape}] 0.99 {-6 0 -1} 0] {
    foreach offset $offsets {
      lappend passes [list 7 $offset 8 $drc $mark $fixed $decay $mode 0]
    }
  }

  detailed_route {*}$route_args -single_step_dr -droute_end_iter 64 -output_drc $report
  foreach pass $passes {
    if {[catch {drt::detailed_route_step_drt {*}$pass} message]} {
      puts "eco: $label, router pass $pass stopped ($message) and is skipped"
      continue
    }
    puts "eco: $label, router pass $pass leaves [drt::detailed_route_num_drvs] markers"
    if {[drt::detailed_route_num_drvs] == 0} {
      break
    }
  }
  drt::step_end
  if {![design_is_routed]} {
    error "eco: unrouted nets after $label"
  }
  if {![file exists $report]} {
    error "eco: the router wrote no marker report for $label"
  }
}
