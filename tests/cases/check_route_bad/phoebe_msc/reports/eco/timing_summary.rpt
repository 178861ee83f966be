wns max -300.00
tns max -4200.00
worst slack min -50.00
tns min -310.00
