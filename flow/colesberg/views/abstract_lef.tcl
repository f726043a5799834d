read_db $::env(VIEWS_ODB)

# Every routing layer that carries a shape is blocked over the whole die,
# which leaves the outline and the bond-pad pins.
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_LEF)
