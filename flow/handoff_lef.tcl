# Abstract of a level: pins on their layers, and every used layer blocked over the block
read_db $::env(DB)
write_abstract_lef -bloat_occupied_layers $::env(OUT)
