# DEF of the top's latest stage

# Stages after placement keep only a database, which the open tools cannot
# read, so the flat checks start from a DEF of it.
set database $::env(PRX_TOP_DB)
set def_file $::env(PRX_TOP_DEF)
if {![file isfile $database]} {
  error "top_export: $database is missing"
}
file mkdir [file dirname $def_file]
read_db $database
write_def $def_file
puts "top_export: wrote $def_file from $database"
