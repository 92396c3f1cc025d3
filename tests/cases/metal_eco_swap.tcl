# like inputs of two gates change places, which keeps the function and
# moves one wire end on each net. the NAND2 sits in the fine convolver, and
# one net of the AO221 in the dose scaler runs on M7.
reconnect _062457_ A _013665_
reconnect _062457_ B _013662_
reconnect _067736_ B1 _000567_
reconnect _067736_ B2 _000568_
