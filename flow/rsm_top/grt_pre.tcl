# Before global route

# Aim setup repair past zero
# The margin holds for this stage only, because the repair after the clock tree works from
# placement estimates and would spend area where the route does not need it.
set ::env(SETUP_SLACK_MARGIN) 10
