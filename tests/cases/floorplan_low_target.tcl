# a starting target of 48% that the floorplan misses by more than the band
dict set ::settings CORE_UTILIZATION 48
