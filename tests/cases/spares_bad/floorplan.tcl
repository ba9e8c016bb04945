set ::floorplan(partition_bottom) {5.13}
set ::floorplan(band_bottom) {20.52}
set ::floorplan(band_top) {24.84}
set ::floorplan(west_left) {0.54}
set ::floorplan(west_right) {6.372}
set ::floorplan(west_bottom) {15.12}
