# Group top abstract

# Read the routed group
read_db $::env(LAYOUT)

# Write the abstract
file mkdir [file dirname $::env(LEF)]
write_abstract_lef -bloat_occupied_layers $::env(LEF)
puts "top abstract: wrote $::env(LEF)"
