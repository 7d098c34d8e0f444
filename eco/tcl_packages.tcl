# Run a stage script with the system's Tcl packages on the package path
# The router's interpreter starts with an empty package path. The system's Tcl shell knows where the
# installed packages are, whatever their version, so the path is taken from it and no versioned folder is
# named. The script to run is given in ECO_SCRIPT.

if {[catch {exec tclsh << {puts $auto_path}} paths]} {
  error "packages: the system's Tcl shell gives no package path: $paths"
}
foreach path $paths {
  if {$path ni $::auto_path} {
    lappend ::auto_path $path
  }
}
if {[catch {package require json} version]} {
  error "packages: the json package of tcllib is not installed: $version"
}
puts "packages: json $version from the system's package path"
source $::env(ECO_SCRIPT)
