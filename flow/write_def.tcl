# Database to DEF
read_db $::env(DB)
write_def $::env(DEF)
puts "write_def: $::env(DEF)"
