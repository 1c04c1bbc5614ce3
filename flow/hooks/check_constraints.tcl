# Constraint check

# Stop on any finding of check_setup, unconstrained endpoints among them
with_output_to_variable findings [list check_setup -verbose]
if {[string trim $findings] ne ""} {
    puts $findings
    error "check_constraints: the constraints leave paths untimed"
}
puts "check_constraints: every endpoint and input is constrained"
