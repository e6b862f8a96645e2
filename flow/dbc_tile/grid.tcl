# Tile supply straps

# Strap geometry shared by the power grid and the pin plan, in um from the core origin to the centre
# of the first strap of each pair (VSS, then VDD)
set ::strap_pitch 5.4
set ::m5_strap_offset 0.300
set ::m5_strap_width 0.12
set ::m5_strap_spacing 0.072
set ::m6_strap_offset 0.513
set ::m6_strap_width 0.288
set ::m6_strap_spacing 0.096
