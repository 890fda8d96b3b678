# Preliminary cfr_partition abstract from its placed database. Outline and
# pins are fixed from the partition floorplan on, and every layer that the
# partition uses is blocked over the whole outline.
read_db $::env(ABSTRACT_DB)
write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_LEF)
