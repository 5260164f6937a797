# SIGN-OFF EXTRACTION
# The layout is extracted from its DEF as the sign-off extracts it, with the
# kit's rules and the technology LEF's via resistances, and each corner's file
# scales the capacitance as the sign-off's do (C_UNIT 1.12 PF at slow and
# 0.88 PF at fast).
foreach lef $::env(EXTRACT_LEFS) {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set stem $::env(EXTRACT_STEM)
write_spef $stem.spef

set channel [open $stem.spef]
set text [read $channel]
close $channel
if { ![regexp {\n\*C_UNIT 1 PF\n} $text] } {
  error "$stem.spef has no C_UNIT of 1 PF to scale"
}
foreach {corner scale} {slow 1.12 typ 1 fast 0.88} {
  regsub {\n\*C_UNIT 1 PF\n} $text "\n*C_UNIT $scale PF\n" scaled
  set channel [open ${stem}_$corner.spef w]
  puts -nonewline $channel $scaled
  close $channel
}
file delete $stem.spef
