/^ *sg13g2_dfrbpq_[12] \\byte_valid\$_DFF_PN0_ /,/);/s/\.RESET_B([^)]*)/.RESET_B(1'b1)/
