# Clock every collar while the test idles
s/^\(    \.enable *\)(busy),/\1(1'b1),/
# Toggle the compare stage's polarity between reads, which no output can see
s/polarity_compare <= polarity_dout;/polarity_compare <= read_dout ? polarity_dout : !polarity_compare;/
