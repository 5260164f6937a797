# REPAIR BUFFERS OUT OF THE REGISTER REGIONS
# Placement repair puts each new buffer into its driver's group, and the
# groups' regions hold registers only. In the BIST derivative the buffers
# that repair placed on the controller's nets to the far repeaters (up to
# 1.6 mm away) were pulled back into the controller's box by legalization,
# which left those nets unbuffered and over the slew limit after routing.
# The buffers leave the groups here and are legalized where repair put them.
set released 0
foreach group [[ord::get_db_block] getGroups] {
  foreach inst [$group getInsts] {
    if { ![string match sg13g2_sdf* [[$inst getMaster] getName]] } {
      $group removeInst $inst
      incr released
    }
  }
}
utl::info FLW 1110 "$released repair cells released from the register groups"
