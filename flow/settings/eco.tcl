# ==============================================================================
# eco.tcl : kit-update ECO cell map and repair margins
# ==============================================================================

# ------------------------------------------------------------------------------
# Banned cell map
# ------------------------------------------------------------------------------

# Each banned cell, named without its flavour, is rebuilt from allowed cells of
# the same flavour. A replacement is written as {MASTER {PIN SOURCE ...}}, where
# SOURCE is a pin of the banned cell or a replacement of its own that drives
# that pin through a new net. The outer master drives the banned cell's output.
set ECO_CELL_MAP {
  AO33x2      {AO31x2  {A1 A1 A2 A2 A3 A3 B  {AND3x1 {A B1 B B2 C B3}}}}
  OA33x2      {OA31x2  {A1 A1 A2 A2 A3 A3 B1 {OR3x1  {A B1 B B2 C B3}}}}
  AOI33xp33   {AND2x2  {A {NAND3x1 {A A1 B A2 C A3}} B {NAND3x1 {A B1 B B2 C B3}}}}
  OAI33xp33   {NAND2x1 {A {OR3x1   {A A1 B A2 C A3}} B {OR3x1   {A B1 B B2 C B3}}}}
  AO333x1     {AO331x1 {A1 A1 A2 A2 A3 A3 B1 B1 B2 B2 B3 B3 C  {AND3x1 {A C1 B C2 C C3}}}}
  AO333x2     {AO331x2 {A1 A1 A2 A2 A3 A3 B1 B1 B2 B2 B3 B3 C  {AND3x1 {A C1 B C2 C C3}}}}
  OA333x1     {OA331x1 {A1 A1 A2 A2 A3 A3 B1 B1 B2 B2 B3 B3 C1 {OR3x1  {A C1 B C2 C C3}}}}
  OA333x2     {OA331x2 {A1 A1 A2 A2 A3 A3 B1 B1 B2 B2 B3 B3 C1 {OR3x1  {A C1 B C2 C C3}}}}
  AOI333xp33  {INVx1   {A {AO331x1 {A1 A1 A2 A2 A3 A3 B1 B1 B2 B2 B3 B3 C  {AND3x1 {A C1 B C2 C C3}}}}}}
  OAI333xp33  {INVx1   {A {OA331x1 {A1 A1 A2 A2 A3 A3 B1 B1 B2 B2 B3 B3 C1 {OR3x1  {A C1 B C2 C C3}}}}}}
}

# An SLVT cell below unit drive that the map does not name takes the same cell
# in this flavour. The flavours share footprint and pins, so its wires stay.
set ECO_SMALL_SLVT_FLAVOUR L

# Cells that the map adds are named after the banned instance with this
# suffix and a number; the outer cell keeps the banned instance's name.
set ECO_SUFFIX _eco

# ------------------------------------------------------------------------------
# Repair at the new capacitance
# ------------------------------------------------------------------------------

# Slack kept in hand, in ps, and shares of Liberty's slew and capacitance
# limits, in percent
set ECO_SETUP_MARGIN 20
set ECO_HOLD_MARGIN  2
set ECO_SLEW_MARGIN  20
set ECO_CAP_MARGIN   10
