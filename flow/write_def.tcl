# Layout database to DEF

read_db $::env(DATABASE)
write_def $::env(DEF_FILE)
puts "write_def: $::env(DEF_FILE)"
