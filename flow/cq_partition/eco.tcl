# Partition ECO edits: setup first, then hold at the fast corner with a margin for the flat timing
# at the top, where hold inside a partition reads a few picoseconds worse than alone

repair_timing -setup -skip_pin_swap -skip_buffer_removal
repair_timing -hold -hold_margin 6
