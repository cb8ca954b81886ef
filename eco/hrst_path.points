# the points of the start databases whose function the reset path change
# alters, as the cone copy of the ECO names them (regular expressions); the
# stage fails on any other changed point and on any of these found equal
port:ahb_hresp
port:ahb_hreadyout
port:ahb_hrdata\[8\]
port:ahb_hrdata\[9\]
port:ahb_hrdata\[10\]
port:ahb_hrdata\[11\]
