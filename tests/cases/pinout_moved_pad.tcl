# the irq pad taken from the south row into a gap of the north row
set inst [[ord::get_db_block] findInst irq_pad]
$inst setPlacementStatus PLACED
$inst setOrient MX
$inst setLocation [dbu 1150] [dbu 1864]
