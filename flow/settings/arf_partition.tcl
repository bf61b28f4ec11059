# the settings of arf_partition, one file for each stage that first reads them, in flow order. The
# make rule of each stage hashes the files up to its own, so that a change reruns that stage and
# those after it, not the ones before.
foreach part {level synth floorplan pdn place cts route views} {
  source [file join [file dirname [info script]] arf_partition $part.tcl]
}
