proc stop {message} {
    puts "BUDGET FAIL: $message"
    exit 1
}

# Each input must be a readable file that is not empty, and its date is printed.
proc check_inputs {names} {
    foreach name $names {
        if {![file readable $::env($name)] || ![file size $::env($name)]} { stop "missing $name: $::env($name)" }
        puts "BUDGET INPUT $name $::env($name) [clock format [file mtime $::env($name)] -format {%Y-%m-%d %H:%M}]"
    }
}
