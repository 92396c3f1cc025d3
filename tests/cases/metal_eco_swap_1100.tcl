# the toy change of the 1.1 GHz grade's layout: like inputs of two gates
# change places, which keeps the function and moves one wire end on each
# net. the NAND2 sits in the fine convolver, and one net of the AO221 in
# the dose scaler runs on M7.
reconnect _066733_ A _016504_
reconnect _066733_ B _016507_
reconnect _076269_ B1 net206
reconnect _076269_ B2 _016693_
