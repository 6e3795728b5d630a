# Register names as the RTL writes them, and the sign unpacker as AO22 and OAI22

# slang turns every unpacked array into a memory. We map each one to
# flip-flops here, one word at a time, because the memory passes of the
# coarse synthesis would otherwise widen arrays whose words are all read
# at once (write_ptr[1][0] would become write_ptr[0][9]).
memory_collect
memory_map

# ABC maps the sign unpacker's two shifters at more than two cells per mux
# bit. We map their muxes to AO22 here, before ABC can restructure them. The
# shift positions then drive up to 95 muxes each, and placement buffers them.
# The counts stop synthesis if the RTL no longer has this shape.
opt_clean
select -set shifter taa_feeder_sign_unpack*/w:offset taa_feeder_sign_unpack*/w:read_slot taa_feeder_sign_unpack*/w:second_position %u %u %co1 {taa_feeder_sign_unpack*/t:$mux} %i
select -assert-count 2756 @shifter
techmap -map [file join [file dirname [info script]] synth_mux.v] @shifter

# The word window reads odd or even words only, but its index reaches the
# $bmux through the $not of the descending array range, which hides the
# constant low bit. We split that $not so the bit folds, then map the window
# to OAI22 on the words' QN and AO22.
simplemap {taa_feeder_sign_unpack*/t:$not}
opt_expr taa_feeder_sign_unpack*
opt_clean taa_feeder_sign_unpack*
select -assert-count 8 {taa_feeder_sign_unpack*/t:$bmux}
techmap -map [file join [file dirname [info script]] synth_mux.v] {taa_feeder_sign_unpack*/t:$bmux}
