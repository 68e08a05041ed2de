r_q                                                          changed  D by proof
