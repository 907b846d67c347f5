/ \\cq0_valid\$_DFFE_PN0P_ /,/;/s/\.RESETN([^)]*)/.RESETN(1'b1)/
