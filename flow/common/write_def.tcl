# DEF of a stage's database, for pictures.
read_db $::env(RESULTS_DIR)/$::env(PMA_DEF_SOURCE).odb
write_def $::env(OBJECTS_DIR)/$::env(PMA_DEF_SOURCE).def
