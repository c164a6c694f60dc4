# RTL files of a design description, globs expanded, one a line, with its include folders

package require json

set design [json::json2dict [read [open [lindex $argv 0]]]]
foreach folder [dict get $design inc] {
  puts "-I$folder"
}
foreach pattern [dict get $design files] {
  set files [lsort [glob -nocomplain $pattern]]
  if {![llength $files]} {
    puts stderr "rtl_files: $pattern matches no file"
    exit 1
  }
  foreach file $files { puts $file }
}
