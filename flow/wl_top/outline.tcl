# Top outline

# Two rows of four partitions with a channel around each, and the bank band
# between the rows
set partition [[ord::get_db] findMaster $partition_master]
set partition_width [ord::dbu_to_microns [$partition getWidth]]
set partition_height [ord::dbu_to_microns [$partition getHeight]]
set die_width [expr {4 * $partition_width + 5 * $channel}]
set die_height [expr {2 * ($channel + $partition_height) + $band_height}]

# Round up to whole placement sites and rows
set die_width [expr {ceil($die_width / 0.432) * 0.432}]
set die_height [expr {ceil($die_height / 0.54) * 0.54}]
