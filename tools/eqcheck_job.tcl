# Job file and netlist copy for one eqcheck run, and the verdict of its report

set usage "tclsh tools/eqcheck_job.tcl job -run DIR -top T -netlist FILE -clock NAME.. -lib FILE.. ?-hints DIR..? ?-scan_enable PORT? ?-scan_output PORT..? ?-tie_open CELLS/PIN..? ?-threads N? ?-wall SECONDS?
       tclsh tools/eqcheck_job.tcl verdict REPORT"

proc fail {message} {
    puts stderr "eqcheck_job.tcl: $message"
    exit 1
}

proc quoted {items} {
    return "\[[join [lmap item $items { string cat ' $item ' }] {, }]\]"
}

# Netlist copy
# eqcheck compares every port, so scan outputs that the reference lacks are
# turned into plain wires of the top module. The nets keep their drivers.
proc copy_netlist {source target top ports open_pins} {
    set channel [open $source r]
    set text [read $channel]
    close $channel
    if {![regexp -indices "module\\s+\\\\?${top}\\s*\\(" $text start]} {
        fail "$source holds no module $top"
    }
    set open [lindex $start 1]
    set close [string first ")" $text $open]
    set end [string first "endmodule" $text $close]
    if {$close < 0 || $end < 0} {
        fail "$source: module $top is cut off"
    }
    set header [string range $text [expr {$open + 1}] [expr {$close - 1}]]
    set body [string range $text [expr {$close + 1}] [expr {$end - 1}]]
    foreach port $ports {
        set names [lmap name [split $header ,] { string trim $name }]
        set kept [lsearch -all -inline -exact -not $names $port]
        if {[llength $kept] == [llength $names]} {
            fail "$source: $top has no port $port"
        }
        set header "\n    [join $kept ",\n    "]"
        set declaration "(^|\n)(\\s*)output(\\s+(?:wire\\s+)?(?:\\\[\[^\]\]+\\\]\\s*)?)$port\\s*;"
        if {[regsub $declaration $body "\\1\\2wire\\3$port;" body] != 1} {
            fail "$source: no single output declaration of $port"
        }
    }
    set body [tie_open_pins $body $open_pins]
    set channel [open $target w]
    puts -nonewline $channel [string range $text 0 $open]
    puts -nonewline $channel $header
    puts -nonewline $channel [string range $text $close $close]
    puts -nonewline $channel $body
    puts -nonewline $channel [string range $text $end end]
    close $channel
}

# Open scan inputs
# eqcheck refuses a cell input without a source, so before the chains are
# stitched each open pin of the given cells (SDF*/SI) is tied low in the copy.
# With the scan enable held low these pins are never read.
proc tie_open_pins {body open_pins} {
    foreach open_pin $open_pins {
        set pattern [file dirname $open_pin]
        set pin [file tail $open_pin]
        set pieces {}
        set from 0
        set tied 0
        set found 0
        foreach {match cell} [regexp -all -indices -inline {\n[ \t]*([A-Za-z_][A-Za-z0-9_]*)[ \t]+(?:\\[^ \t\n]+|[A-Za-z_][A-Za-z0-9_$]*)[ \t]*\(} $body] {
            if {![string match $pattern [string range $body {*}$cell]]} {
                continue
            }
            incr found
            set start [lindex $match 1]
            set stop [string first ";" $body $start]
            set pins [string range $body [expr {$start + 1}] $stop]
            if {[regexp "\\.${pin}\\s*\\(\\s*\[^\\s)\]" $pins]} {
                continue
            }
            if {![regsub "\\.${pin}\\s*\\(\\s*\\)" $pins ".${pin}(1'b0)" pins]} {
                set pins ".${pin}(1'b0), $pins"
            }
            lappend pieces [string range $body $from $start] $pins
            set from [expr {$stop + 1}]
            incr tied
        }
        lappend pieces [string range $body $from end]
        set body [join $pieces ""]
        puts "eqcheck_job.tcl: $tied of $found $pattern cells had $pin open, tied low in the copy"
    }
    return $body
}

proc write_job {arguments} {
    global usage
    set lists {-clock -lib -hints -scan_output -tie_open}
    set options [dict create -threads 4 -wall 1800 -scan_enable {}]
    foreach key $lists {
        dict set options $key {}
    }
    if {[llength $arguments] % 2} {
        fail "odd number of words\n$usage"
    }
    foreach {key value} $arguments {
        if {$key in $lists} {
            dict lappend options $key $value
        } elseif {$key in {-run -top -netlist -scan_enable -threads -wall}} {
            dict set options $key $value
        } else {
            fail "unknown option $key\n$usage"
        }
    }
    foreach key {-run -top -netlist -clock -lib} {
        if {![dict exists $options $key] || [dict get $options $key] eq ""} {
            fail "$key is required\n$usage"
        }
    }
    dict with options {}

    # Inputs
    # eqcheck runs in the run folder and refuses inputs beside the job file and
    # paths through links, so everything it reads lies one folder below or is
    # named by its resolved path.
    set run ${-run}
    if {[file normalize $run] ne $run} {
        fail "$run is not a resolved absolute path"
    }
    foreach file [concat [list ${-netlist}] ${-lib}] {
        if {![file isfile $file]} {
            fail "missing input $file"
        }
    }
    foreach folder ${-hints} {
        if {![file isdirectory $folder]} {
            fail "missing hints folder $folder"
        }
    }
    set reference $run/in/reference.v
    foreach file [list $reference $reference.boxes] {
        if {![file isfile $file]} {
            fail "missing reference $file"
        }
    }
    copy_netlist ${-netlist} $run/in/netlist.v ${-top} ${-scan_output} ${-tie_open}
    set libraries [lmap file ${-lib} { file normalize $file }]
    set hints [lmap folder ${-hints} { file normalize $folder }]

    # Job
    set lines {}
    lappend lines "input_paths:"
    lappend lines "  - [quoted {in/reference.v in/reference.v.boxes}]"
    lappend lines "  - [quoted {in/netlist.v in/reference.v.boxes}]"
    lappend lines "verilog_design1_top: '${-top}'"
    lappend lines "verilog_design2_top: '${-top}'"
    lappend lines "liberty_files: [quoted $libraries]"
    lappend lines "mode: replace"
    lappend lines "golden_x: free"
    lappend lines "coarse_cells: true"
    lappend lines "clock: [quoted ${-clock}]"
    # With several clocks the pulse guards must be off; glitches and
    # crossings then go unchecked here and are left to timing.
    if {[llength ${-clock}] > 1} {
        lappend lines "control_rule: off"
    }
    if {${-scan_enable} ne ""} {
        lappend lines "constants: {${-scan_enable}: 0}"
    }
    if {[llength $hints]} {
        lappend lines "hints: [quoted $hints]"
    }
    lappend lines "report_json: 'report.json'"
    lappend lines "log_file: 'eqcheck.log'"
    lappend lines "threads: ${-threads}"
    lappend lines "budget_wall_s: ${-wall}"

    set channel [open $run/job.yaml w]
    puts $channel [join $lines \n]
    close $channel
}

# Verdict
# Only a report that says EQUIVALENT with exit 0 passes; a missing or
# unreadable report, no answer (exit 2) or a refusal fails.
proc check_verdict {report} {
    package require json
    if {![file isfile $report]} {
        fail "no report $report"
    }
    set channel [open $report r]
    set text [read $channel]
    close $channel
    if {[catch {json::json2dict $text} result]} {
        fail "$report does not parse: $result"
    }
    foreach key {verdict exit_code claim why reasons} {
        if {![dict exists $result $key]} {
            fail "$report has no $key"
        }
    }
    set verdict [dict get $result verdict]
    set code [dict get $result exit_code]
    set wall ?
    if {[dict exists $result resources wall_s]} {
        set wall [format %.1f [dict get $result resources wall_s]]
    }
    set codes [lmap reason [dict get $result reasons] { dict get $reason code }]
    set text [dict get $result claim]
    if {$text eq ""} {
        set text [dict get $result why]
    }
    puts "$verdict (exit $code, ${wall} s) \[[join $codes ,]\]: $text"
    if {$verdict ne "EQUIVALENT" || $code != 0} {
        exit 1
    }
}

switch -- [lindex $argv 0] {
    job {
        write_job [lrange $argv 1 end]
    }
    verdict {
        if {[llength $argv] != 2} {
            fail $usage
        }
        check_verdict [lindex $argv 1]
    }
    default {
        fail $usage
    }
}
