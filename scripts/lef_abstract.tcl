read_db $::env(ODB)

# obstructions cover each used layer whole, so that the top routes over the block only on free layers
write_abstract_lef -bloat_occupied_layers $::env(LEF_VIEW)
