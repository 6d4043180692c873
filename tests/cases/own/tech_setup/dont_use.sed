/^lappend kit_dont_use sg13g2_dfrbp_2$/d
