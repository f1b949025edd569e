# ------------------------------------------------------------------------------
# mfs_4800_power_table.toml : power check of the grade at one corner and mode
# ------------------------------------------------------------------------------

include = "signoff/mfs_4800.toml"

# Chosen by -D corner=SS|TT|FF and -D mode=func|shift.
[vars]
corner = "TT"
mode   = "func"

[power]
corner = "$corner"
mode   = "$mode"
