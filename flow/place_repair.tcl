# Setup repair after detailed placement

# Timing-driven global placement fixes fanout with chains of single buffers, which cost the
# interpolator's tag bits about 2 ns. Repair rebuilds such nets with 0.4 ns of margin, which
# is about what the 120 MHz period takes from the base.
# The detailed-placement step reads the platform's wire parasitics again, so the fitted ones
# are read once more
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.4 -repair_tns 100
detailed_placement
check_placement
estimate_parasitics -placement
