# Rebuild u_seq/_0711_ from spare_11_nand2_1

# Check the start database
expect u_seq/_0711_ sg13g2_nand2_1
expect spare_11_nand2_1 sg13g2_nand2_1

# Move the gate's function to the spare, 83.0 um away. The gate stays placed, its
# output open and its inputs on the nearest cluster's tie-low, 69.7 um away.
connect spare_11_nand2_1/A u_seq/ray\[3\]
connect u_seq/_0711_/A spare_11_zero
connect spare_11_nand2_1/B u_seq/ray\[4\]
connect u_seq/_0711_/B spare_11_zero
disconnect u_seq/_0711_/Y
connect spare_11_nand2_1/Y u_seq/_0206_

# Check the pins of each net after the change
net spare_11_one 10
net spare_11_zero 12
net u_seq/_0206_ 3
net u_seq/ray\[3\] 6
net u_seq/ray\[4\] 5
