# DEF of a database, for the layout picture: openroad -no_init -exit with ACS_ODB and ACS_DEF set
read_db $::env(ACS_ODB)
write_def $::env(ACS_DEF)
