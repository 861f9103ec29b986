# Cell with a 0.3 um supply pin, for the EM check's bad input
VERSION 5.8 ;
MACRO em_cell
  CLASS CORE ;
  ORIGIN 0 0 ;
  SIZE 10 BY 4 ;
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER Metal1 ;
        RECT 0 3.7 10 4 ;
    END
  END VDD
END em_cell
END LIBRARY
