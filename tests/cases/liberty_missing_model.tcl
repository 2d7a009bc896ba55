# No fast model written

set lib_file [file rootname $lib_file].missing.lib
