# the settings of cleburne_arf, one file for each stage that first reads them, in flow order. The
# make rule of each stage hashes the files up to its own, so that a change reruns that stage and
# those after it, not the ones before.
foreach part {level synth floorplan pdn place cts route finish views} {
  source [file join [file dirname [info script]] cleburne_arf $part.tcl]
}
