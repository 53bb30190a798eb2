VERSION 5.8 ;
MACRO rtr_port
  CLASS BLOCK ;
  SIZE 930.24 BY 1489.32 ;
END rtr_port
END LIBRARY
