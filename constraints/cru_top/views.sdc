# The top's timing views are written from the functional constraints without port drivers, because the
# abstract would otherwise count the driver into every arc and hide hold misses at the chip.
set views_without_drivers 1
source [file join [file dirname [info script]] func.sdc]
