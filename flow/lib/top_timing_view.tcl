# Timing view of the top at one corner, with each partition timed by its own view of that corner

foreach view $::env(VIEW_BLOCK_LIBS) {
  read_liberty $view
}
source flow/lib/timing_view.tcl
