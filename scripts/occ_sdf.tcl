foreach library $::env(OCC_SDF_LIBERTY) {
  read_liberty $library
}
read_db $::env(OCC_SDF_LAYOUT)
read_spef $::env(OCC_SDF_SPEF)

# Dots stay the divider, so the escaped dots of the flat instance names survive.
write_sdf -divider . -digits 4 $::env(OCC_SDF_FILE)
