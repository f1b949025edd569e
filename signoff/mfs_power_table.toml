# ------------------------------------------------------------------------------
# mfs_power_table.toml : power check at one corner and mode
# ------------------------------------------------------------------------------

include = "signoff/mfs.toml"

# Chosen by -D corner=SS|TT|FF and -D mode=func|shift.
[vars]
corner = "TT"
mode   = "func"

[power]
corner = "$corner"
mode   = "$mode"
