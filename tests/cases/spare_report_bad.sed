# Takes every island from spare_32 on out of a copy of the final DEF.
/^\s*- spare_(3[2-9]|[4-9][0-9])_/d
