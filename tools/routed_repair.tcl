# Routed repair of the placer, sourced by flow/eco.tcl
#
# The placer's own repair on a routed database reroutes what it changes and
# extracts again between rounds, with the extraction arguments of the stage.
repair_routed_timing -rounds $::env(ECO_ROUNDS) -setup_margin $::env(ECO_SETUP_MARGIN) \
    -hold_margin $::env(ECO_HOLD_MARGIN) -extract_args $extraction
