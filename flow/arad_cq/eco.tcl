# Top ECO edits: setup, then hold, with the partitions' timing views as they stand

repair_timing -setup -skip_pin_swap -skip_buffer_removal
repair_timing -hold -hold_margin 2
