# Legalized copy of the global placement

read_db $::env(HJE_LEGALIZE_FROM)

# Legalize without resizing, so that the floorplan check sees cells on rows
detailed_placement
check_placement -verbose

write_db $::env(HJE_LEGALIZE_TO)
