# ECO
# laypnr's hold repair pads every end that meets the margin narrowly unless
# -hold_missed_only is given: on route-8 that was 51 buffers and 14 resized
# cells where one buffer and one resized cell mended the two ends under the
# margin. The other options keep its logic and placement as they are, since
# the ECO legalizes by itself.
ECO_HOLD_REPAIR = -hold_missed_only -skip_remap -skip_cell_moves -skip_placing_again
