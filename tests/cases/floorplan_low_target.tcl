# a starting target of 52.7%, which the floorplan sized at 53% misses by more than one row
dict set ::settings CORE_UTILIZATION 52.7
