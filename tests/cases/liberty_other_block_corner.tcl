# The fast model held against the block's timing at the slow corner

set ::env(BLOCK_FIGURES) [string map {/fast/ /slow/} $::env(BLOCK_FIGURES)]
