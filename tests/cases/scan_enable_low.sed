/ \\beat_data\[0\]\$_DFF_P_ /,/;/s/\.SE([^)]*)/.SE(1'b0)/
