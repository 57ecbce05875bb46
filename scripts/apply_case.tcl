read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

proc read_lines {path} {
    set handle [open $path]
    set lines [split [string trimright [read $handle] "\n"] "\n"]
    close $handle
    return $lines
}

proc write_lines {path lines} {
    set handle [open $path w]
    puts $handle [join $lines "\n"]
    close $handle
}

# A case edits the database, the chain list or the settings, each held here as lines.
set chain_lines [read_lines $::env(SCAN_CHAINS)]
set settings_lines [read_lines $::env(SETTINGS)]
source $::env(CASE)

write_db $::env(OUTPUT_DB)
write_lines $::env(OUTPUT_CHAINS) $chain_lines
write_lines $::env(OUTPUT_SETTINGS) $settings_lines
