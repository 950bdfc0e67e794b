# Spoilt input: every cell drawn 40 um wide

MACRO INVx1_ASAP7_75t_R
  CLASS CORE ;
  SIZE 40.0 BY 0.27 ;
  PIN A
    DIRECTION INPUT ;
    USE SIGNAL ;
  END A
  PIN Y
    DIRECTION OUTPUT ;
    USE SIGNAL ;
  END Y
END INVx1_ASAP7_75t_R

MACRO INVx1_ASAP7_75t_SL
  CLASS CORE ;
  SIZE 40.0 BY 0.27 ;
  PIN A
    DIRECTION INPUT ;
    USE SIGNAL ;
  END A
  PIN Y
    DIRECTION OUTPUT ;
    USE SIGNAL ;
  END Y
END INVx1_ASAP7_75t_SL

MACRO INVx2_ASAP7_75t_R
  CLASS CORE ;
  SIZE 40.0 BY 0.27 ;
  PIN A
    DIRECTION INPUT ;
    USE SIGNAL ;
  END A
  PIN Y
    DIRECTION OUTPUT ;
    USE SIGNAL ;
  END Y
END INVx2_ASAP7_75t_R

MACRO INVx2_ASAP7_75t_SL
  CLASS CORE ;
  SIZE 40.0 BY 0.27 ;
  PIN A
    DIRECTION INPUT ;
    USE SIGNAL ;
  END A
  PIN Y
    DIRECTION OUTPUT ;
    USE SIGNAL ;
  END Y
END INVx2_ASAP7_75t_SL

MACRO BUFx2_ASAP7_75t_R
  CLASS CORE ;
  SIZE 40.0 BY 0.27 ;
  PIN A
    DIRECTION INPUT ;
    USE SIGNAL ;
  END A
  PIN Y
    DIRECTION OUTPUT ;
    USE SIGNAL ;
  END Y
END BUFx2_ASAP7_75t_R

MACRO BUFx2_ASAP7_75t_SL
  CLASS CORE ;
  SIZE 40.0 BY 0.27 ;
  PIN A
    DIRECTION INPUT ;
    USE SIGNAL ;
  END A
  PIN Y
    DIRECTION OUTPUT ;
    USE SIGNAL ;
  END Y
END BUFx2_ASAP7_75t_SL

MACRO TIELOx1_ASAP7_75t_R
  CLASS CORE ;
  SIZE 40.0 BY 0.27 ;
  PIN L
    DIRECTION OUTPUT ;
    USE SIGNAL ;
  END L
END TIELOx1_ASAP7_75t_R
