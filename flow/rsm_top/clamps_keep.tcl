# Before placement repair

# Keep the clamps as placed
# Repair may not resize a clamp in place, because its fixed neighbour would then overlap it
# (DPL-0033 in a trial of the 3:1 outline). Released to the legalizer, the clamps left the site
# grid. The hold is taken off after the setup repair.
set_dont_touch [get_cells -quiet *u_clamp*]
