# Rev B keeps every floorplan target of rev A but the side of the tower-sum bus.
set sum_edge east
