# Functional constraints with one output left without a delay

source [file join [file dirname $::env(DESIGN_CONFIG)] .. constraints allier_ecm_func.sdc]
unset_output_delay -clock core [get_ports resp_valid]
