# Writes a stage's database as DEF, which the checks and other tools read.
read_db $::env(SALU_DB)
write_def $::env(SALU_DEF)
