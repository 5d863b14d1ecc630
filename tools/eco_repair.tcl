# ECO repair steps of the layout tool

# Size and buffer on extracted wires, then route and extract the touched nets again. A round
# that loses slack is taken back, so a design that meets timing is left as it is. Every gain is
# kept, because the last misses are a few paths that the crowded wires let gain only a little a
# round, and a narrow miss may move the clocks of late registers. With a hold margin of 0 or more
# the repair also pads ends that meet hold narrowly (on the layout of commit bda0add, 977 buffers
# on 953 nets, 898 of them at scan inputs of chain flip-flops, for 11 failing ends), so the margin
# stands just under 0 and the ports get theirs from their own minimum delays. Setup is repaired
# to a margin of 5 ps, since the flow timer and sign-off's differ by a few picoseconds on the
# paths from phy_ready, whose hold padding leaves them the least setup slack of the block.
proc eco_repair {build_dir rules} {
  repair_routed_timing -rounds 3 -more_rounds -all_gains -setup_margin 5 -hold_margin -0.01 \
    -extract_args [list -ext_model_file $rules] -route_args [list -output_drc $build_dir/eco_drc.rpt]
  puts "eco: [finish_route] router markers left"
}

# Mend what the fill meets and check the wiring
proc eco_mend {} {
  puts "eco: [finish_route] router markers left after fill"
  puts "eco: [check_wiring] wiring faults"
}
