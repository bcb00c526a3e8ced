# Nine scan chains asked of a design that has eight scan ports.
set chain_count 9
