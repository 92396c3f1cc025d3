# the two inputs of a NAND2 in the fine convolver change places, which keeps
# the function and moves one wire end on each net
reconnect _062457_ A _013665_
reconnect _062457_ B _013662_
