#!/usr/bin/env tclsh
# usage: tclsh flow/kit.tcl OUTPUT_FOLDER

set top_layer M7
set source [file normalize $env(FLOW_HOME)/platforms/asap7]
set target [file normalize [lindex $argv 0]]
set stamp $target.sha256

proc read_text {path} {
  set channel [open $path r]
  set text [read $channel]
  close $channel
  return $text
}

proc write_text {path text} {
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
}

proc files_below {folder} {
  set found {}
  foreach path [glob -nocomplain -directory $folder *] {
    if {[file isdirectory $path]} {
      lappend found {*}[files_below $path]
    } else {
      lappend found $path
    }
  }
  return [lsort $found]
}

# content digest of the inputs
# The copy is rebuilt when the platform's files or this script change in content; dates do not count.
set inputs [files_below $source]
set listing [exec sha256sum [info script] {*}$inputs]
regsub -all "\[^\n\]*/platforms/asap7/" $listing "" listing
set digest [lindex [exec sha256sum << $listing] 0]
if {[file exists $stamp] && [file isdirectory $target]
    && [string trim [read_text $stamp]] eq $digest} {
  puts "kit: $target is up to date"
  exit 0
}

set staging $target.new
file delete -force $staging
file mkdir [file dirname $staging]
file copy $source $staging
foreach path [files_below $staging] {
  file attributes $path -permissions u+w
}

# technology LEF
# Every layer defined after the top layer goes, with each via and via rule that names one of them.
# V9 and Pad sit above M9 and go too, since nothing is left for them to connect.
set lef_path $staging/lef/asap7_tech_1x_201209.lef
set removed {}
set above 0
foreach line [split [read_text $lef_path] "\n"] {
  if {[regexp {^LAYER\s+(\S+)} $line -> name]} {
    if {$above} {
      lappend removed $name
    }
    if {$name eq $top_layer} {
      set above 1
    }
  }
}
if {!$above || [llength $removed] == 0} {
  error "kit: no layer above $top_layer in [file tail $lef_path]"
}

set kept {}
set block {}
set block_name {}
foreach line [split [read_text $lef_path] "\n"] {
  if {$block_name eq {} && [regexp {^(LAYER|VIA|VIARULE)\s+(\S+)} $line -> kind name]} {
    set block_name $name
    set block_kind $kind
    set block [list $line]
    continue
  }
  if {$block_name ne {}} {
    lappend block $line
    if {[regexp "^END\\s+[string map {. \\.} $block_name]\\s*$" $line]} {
      set drop 0
      if {$block_kind eq "LAYER" && $block_name in $removed} {
        set drop 1
      }
      foreach inner $block {
        if {[regexp {^\s*LAYER\s+(\S+)\s*;} $inner -> layer] && $layer in $removed} {
          set drop 1
        }
      }
      if {!$drop} {
        lappend kept {*}$block
      }
      set block_name {}
    }
    continue
  }
  lappend kept $line
}
if {$block_name ne {}} {
  error "kit: block $block_name has no END"
}
write_text $lef_path [join $kept "\n"]

# layer numbers above the top one, as the extraction rules count them
set routing_levels {}
foreach line [split [read_text $source/lef/asap7_tech_1x_201209.lef] "\n"] {
  if {[regexp {^LAYER\s+(\S+)} $line -> name]} {
    set current $name
  }
  if {[regexp {^\s*TYPE\s+ROUTING} $line] && $current ni $routing_levels} {
    lappend routing_levels $current
  }
}
set top_level [expr {[lsearch $routing_levels $top_layer] + 1}]

# extraction rules
# A pattern goes when it names a level above the top one. A table left with no pattern
# is written as the rules write one for the top metal: with no entries, or not at all for OVERUNDER.
set rules_path $staging/rcx_patterns.rules
set sections {}
set section {}
foreach line [split [read_text $rules_path] "\n"] {
  if {[regexp {^(Metal |END DensityModel)} $line]} {
    lappend sections $section
    set section [list $line]
  } else {
    lappend section $line
  }
}
lappend sections $section

set output {}
set pending_header {}
proc flush_header {} {
  upvar output output pending_header pending_header
  if {$pending_header eq {}} {
    return
  }
  set title [lindex $pending_header 0]
  if {![string match "* OVERUNDER" $title]} {
    lappend output $title "WIDTH Table 0 entries: " ""
  }
  set pending_header {}
}

foreach section $sections {
  set title [lindex $section 0]
  if {[regexp {^LayerCount\s} $title] || ![regexp {^Metal } $title]} {
    if {[regexp {^END DensityModel} $title]} {
      flush_header
    }
    foreach line $section {
      if {[regexp {^LayerCount\s} $line]} {
        set line "LayerCount $top_level"
      }
      lappend output $line
    }
    continue
  }
  set levels [regexp -all -inline {\d+} $title]
  set too_high 0
  foreach level $levels {
    if {$level > $top_level} {
      set too_high 1
    }
  }
  set is_header [regexp {^Metal \d+ [A-Z]+$} $title]
  if {$is_header} {
    flush_header
    if {!$too_high} {
      set pending_header $section
    }
    continue
  }
  if {$too_high} {
    continue
  }
  if {$pending_header ne {}} {
    lappend output {*}$pending_header
    set pending_header {}
  }
  lappend output {*}$section
}
write_text $rules_path [join $output "\n"]

# wire values and tracks
set rc_path $staging/setRC.tcl
set lines {}
foreach line [split [read_text $rc_path] "\n"] {
  if {[regexp {^\s*set_layer_rc\s+-(layer|via)\s+(\S+)} $line -> kind name] && $name in $removed} {
    continue
  }
  lappend lines $line
}
write_text $rc_path [join $lines "\n"]

set tracks_path $staging/openRoad/make_tracks.tcl
set lines {}
foreach line [split [read_text $tracks_path] "\n"] {
  if {[regexp {^\s*make_tracks\s+(\S+)} $line -> name] && $name in $removed} {
    continue
  }
  lappend lines $line
}
write_text $tracks_path [join $lines "\n"]

# global routing layers
# The platform's script takes its range from the flow, so it is written out here to the top layer.
write_text $staging/fastroute.tcl [string map [list @TOP@ $top_layer] {set_global_routing_layer_adjustment M2-@TOP@ 0.25
set_routing_layers -clock M4-@TOP@
set_routing_layers -signal M2-@TOP@
}]

# KLayout technology
set lyt_path $staging/KLayout/asap7.lyt
set text [read_text $lyt_path]
foreach name $removed {
  regsub -all "'${name}(\\.\[A-Z\]+)? : \[0-9\]+/\[0-9\]+';?" $text "" text
  regsub -all "\[ \]*<connection>\[^<\]*\\m${name}\\M\[^<\]*</connection>\n" $text "" text
  regsub -all "\[ \]*<symbols>${name}='\[^']*'</symbols>\n" $text "" text
}
regsub -all {;'\)} $text "')" text
write_text $lyt_path $text

# what was left out
foreach {path pattern} [list \
    $lef_path {^\s*LAYER\s+(\S+)\s*$} \
    $rc_path {-(?:layer|via)\s+(\S+)} \
    $tracks_path {^\s*make_tracks\s+(\S+)} \
    $lyt_path {'(\w+)(?:\.\w+)? : }] {
  foreach line [split [read_text $path] "\n"] {
    if {[regexp -- $pattern $line -> name] && $name in $removed} {
      error "kit: $name still in [file tail $path]"
    }
  }
}
foreach line [split [read_text $rules_path] "\n"] {
  if {[regexp {^Metal } $line]} {
    foreach level [regexp -all -inline {\d+} $line] {
      if {$level > $top_level} {
        error "kit: level $level still in [file tail $rules_path]"
      }
    }
  }
}

file delete -force $target
file rename $staging $target
write_text $stamp "$digest\n"
puts "kit: $target built without [join $removed {, }]"
