# The slow model handed over as the fast one

set lib_file [string map {/fast/ /slow/} $lib_file]
