# TARGETS AT PLACEMENT
# The CI run judges a detailed placement, which has no clock tree, routes,
# parasitics or activity, so the layout targets of targets_fast_layout.toml have no
# figure there. Only the goals of the locked limits (outline, throughput and
# stall bound) apply to it, and this file adds none.
