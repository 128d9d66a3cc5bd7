# Add a collar register that the MG-1 check does not hold
s/^\(      polarity_compare <= polarity_dout;\)$/\1\n      parity_compare <= ^difference;/
