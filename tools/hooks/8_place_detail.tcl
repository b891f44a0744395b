# Failing paths after placement

# List the worst late path of each failing register, split into logic, wire and skew
report_failing_paths -format tsv -max_count 200 -file [file join $::out_dir reports 8_place_detail_failing.tsv]
