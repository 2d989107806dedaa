/* Bad input for the macro power count: the 256x64 macro with no internal power on A_CLK. */
library (sram_no_clock_power) {
  delay_model : table_lookup ;
  capacitive_load_unit (1, pf) ;
  voltage_unit : "1V" ;
  leakage_power_unit : "1nW" ;

  cell (RM_IHPSG13_1P_256x64_c2_bm_bist) {
    cell_leakage_power : 198.0155 ;

    pin (A_CLK) {
      direction : input ;
      clock : true ;
      capacitance : 0.0038 ;
    }

    pin (A_MEN) {
      direction : input ;
      capacitance : 0.0031 ;
      internal_power () {
        rise_power ("scalar") {
          values (0.1714) ;
        }
        fall_power ("scalar") {
          values (0.0055) ;
        }
      }
    }
  }
}
