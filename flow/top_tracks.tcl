# Routing tracks of the top: the partition's, and TopMetal2 on its own pitch
source [file join [file dirname [info script]] tracks.tcl]
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
