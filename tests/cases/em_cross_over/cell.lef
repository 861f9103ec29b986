# Cell with a 0.26 um supply finger that leaves its rail, for the EM check's bad input
VERSION 5.8 ;
MACRO em_finger
  CLASS CORE ;
  ORIGIN 0 0 ;
  SIZE 2 BY 3.78 ;
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER Metal1 ;
        RECT 0 3.56 2 4 ;
        RECT 0.81 2.665 1.07 4 ;
    END
  END VDD
END em_finger
END LIBRARY
