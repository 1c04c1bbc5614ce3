# Functional constraints with a constraint that names a missing port

source [file join [file dirname $::env(DESIGN_CONFIG)] .. constraints allier_ecm_func.sdc]
set_input_delay -clock core -max 500 [get_ports rx_dat[0]]
