# Database to DEF

read_db $::env(DATABASE)
write_def $::env(DEF)
puts "export: $::env(DATABASE) written as $::env(DEF)"
