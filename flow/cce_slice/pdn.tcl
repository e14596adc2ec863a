# Slice power grid

# Draw the core grid
# M5 straps of 0.216 um every 2.7 um keep the static drop of the six-bank slice near 0.65%.
# At four banks the stock 0.12 um every 5.4 um left 1.6% on the rails between the straps.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_rails core
add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Join the SRAMs
# Their supply pins are M4 bars across the whole macro, so the core's M5 straps land on them.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_name -halo $macro_halo
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
