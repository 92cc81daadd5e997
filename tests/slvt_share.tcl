# Master of every instance of a database, one a line
read_db $::env(SLVT_DB)
foreach inst [[ord::get_db_block] getInsts] {
    puts "MASTER [[$inst getMaster] getName] [[$inst getMaster] getType]"
}
