/* noia_rake_ss_100C_1v60 cut to one pin of each pattern; the late clock-to-output fall of sym_data[0] is 0.5 ns later than written */
library (noia_rake_ss_100C_1v60) {
  comment : "";
  /* Early times stand in the groups with an sdf_cond. */
  delay_model : table_lookup;
  simulation : false;
  define (same_signal, pin, string);
  capacitive_load_unit (1,pF);
  leakage_power_unit : 1nW;
  current_unit : "1mA";
  pulling_resistance_unit : "1kohm";
  time_unit : "1ns";
  voltage_unit : "1V";
  library_features(report_delay_calculation);

  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 20;
  slew_lower_threshold_pct_fall : 20;
  slew_upper_threshold_pct_rise : 80;
  slew_upper_threshold_pct_fall : 80;
  slew_derate_from_library : 1.000;

  nom_process : 1.0;
  nom_temperature : 100.0;
  nom_voltage : 1.60;

  voltage_map("VGND", 0.00);
  voltage_map("VPWR", 1.60);
  lu_table_template(template_27) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,0.223607,0.499516");
    index_2("0.047873,0.433768,1.6784801");
  }
  lu_table_template(template_28) {
    variable_1 : total_output_net_capacitance;
    index_1("0.047873,0.112099,0.433768,1.6784801");
  }
  lu_table_template(template_29) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,0.223607,0.499516");
    index_2("0.047873,0.112099,0.433768,1.6784801");
  }
  lu_table_template(template_52) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,0.01,0.028173,0.07937,0.223607,0.499604");
    index_2("0,0.01,0.028173,0.07937,0.223607,0.499695");
  }
  lu_table_template(template_146) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,0.223607,0.497974");
    index_2("0.0066889,0.0175021,0.187286,0.61265");
  }
  lu_table_template(template_147) {
    variable_1 : total_output_net_capacitance;
    index_1("0.0066889,0.0175021,0.057253,0.187286,0.61265");
  }
  lu_table_template(template_179) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,0.01,0.028173,0.07937,0.223607,0.497974");
    index_2("0,0.01,0.028173,0.07937,0.223607,0.49964");
  }
  lu_table_template(template_221) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,0.01,0.028173,0.07937,0.223607,0.499516");
    index_2("0,0.01,0.028173,0.07937,0.223607,0.499622");
  }
  lu_table_template(template_322) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,0.223607,0.499516");
    index_2("0.0014102,0.0175021,0.187286,0.61265");
  }
  lu_table_template(template_323) {
    variable_1 : total_output_net_capacitance;
    index_1("0.0014102,0.0016356,0.0053504,0.0175021,0.057253,0.187286,0.61265");
  }
  lu_table_template(template_324) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,0.223607,0.499516");
    index_2("0.0014102,0.057253,0.187286,0.61265");
  }
  cell ("noia_rake") {
    area : 2338210.969;
    is_macro_cell : true;
    timing_model_type : extracted;
    pg_pin("VGND") {
      pg_type : primary_ground;
      voltage_name : "VGND";
    }
    pg_pin("VPWR") {
      pg_type : primary_power;
      voltage_name : "VPWR";
    }
    pin("clk_adc") {
      direction : input;
      clock : true;
      capacitance : 0.0092;
      rise_capacitance : 0.009153;
      rise_capacitance_range (0.009153, 0.009153);
      fall_capacitance : 0.008267;
      fall_capacitance_range (0.008267, 0.008267);
      max_transition : 0.49960;
    }
    pin("rst_adc_n") {
      direction : input;
      capacitance : 0.0100;
      rise_capacitance : 0.010027;
      rise_capacitance_range (0.010027, 0.010027);
      fall_capacitance : 0.009899;
      fall_capacitance_range (0.009899, 0.009899);
      max_transition : 0.49981;
    }
    pin("adc_sample[0]") {
      direction : input;
      capacitance : 0.0055;
      rise_capacitance : 0.005486;
      rise_capacitance_range (0.005486, 0.005486);
      fall_capacitance : 0.005312;
      fall_capacitance_range (0.005312, 0.005312);
      max_transition : 0.49970;
      timing() {
        related_pin : "clk_adc";
        timing_type : hold_rising;
        rise_constraint(template_52) {
 values("0.115,0.1107,0.10288,0.08144,0.02197,-0.07911",\
 "0.11939,0.11508,0.10727,0.08582,0.02636,-0.07473",\
 "0.12737,0.12307,0.11525,0.0938,0.03434,-0.06675",\
 "0.15173,0.14743,0.13961,0.11817,0.0587,-0.04238",\
 "0.2211,0.2168,0.20899,0.18754,0.12808,0.02699",\
 "0.34199,0.33768,0.32987,0.30842,0.24896,0.14787");
        }
        fall_constraint(template_52) {
 values("-0.04936,-0.0537,-0.06158,-0.08433,-0.1496,-0.25261",\
 "-0.04498,-0.04931,-0.0572,-0.07994,-0.14522,-0.24822",\
 "-0.037,-0.04133,-0.04921,-0.07196,-0.13723,-0.24024",\
 "-0.01264,-0.01697,-0.02485,-0.0476,-0.11287,-0.21588",\
 "0.05674,0.0524,0.04452,0.02178,-0.0435,-0.14651",\
 "0.17762,0.17329,0.1654,0.14266,0.07738,-0.02562");
        }
      }
      timing() {
        related_pin : "clk_adc";
        timing_type : setup_rising;
        rise_constraint(template_52) {
 values("0.20911,0.21387,0.22251,0.24621,0.31193,0.42366",\
 "0.20515,0.2099,0.21854,0.24225,0.30797,0.4197",\
 "0.19793,0.20268,0.21132,0.23502,0.30075,0.41247",\
 "0.17588,0.18064,0.18928,0.21298,0.2787,0.39043",\
 "0.11312,0.11787,0.12651,0.15022,0.21594,0.32766",\
 "0.00375,0.0085,0.01714,0.04085,0.10657,0.2183");
        }
        fall_constraint(template_52) {
 values("0.49954,0.50433,0.51304,0.53818,0.61033,0.72418",\
 "0.49558,0.50037,0.50908,0.53422,0.60637,0.72021",\
 "0.48835,0.49315,0.50186,0.527,0.59914,0.71299",\
 "0.46631,0.4711,0.47981,0.50495,0.5771,0.69095",\
 "0.40355,0.40834,0.41705,0.44219,0.51433,0.62818",\
 "0.29418,0.29897,0.30768,0.33282,0.40496,0.51881");
        }
      }
    }
    pin("hclk") {
      direction : input;
      clock : true;
      capacitance : 0.0335;
      rise_capacitance : 0.033505;
      rise_capacitance_range (0.033505, 0.033505);
      fall_capacitance : 0.032619;
      fall_capacitance_range (0.032619, 0.032619);
      max_transition : 0.49797;
    }
    pin("hresetn") {
      direction : input;
      capacitance : 0.0110;
      rise_capacitance : 0.010952;
      rise_capacitance_range (0.010952, 0.010952);
      fall_capacitance : 0.010573;
      fall_capacitance_range (0.010573, 0.010573);
      max_transition : 0.49937;
    }
    pin("ahb_hwdata[3]") {
      direction : input;
      capacitance : 0.0102;
      rise_capacitance : 0.010184;
      rise_capacitance_range (0.010184, 0.010184);
      fall_capacitance : 0.010055;
      fall_capacitance_range (0.010055, 0.010055);
      max_transition : 0.49964;
      timing() {
        related_pin : "hclk";
        timing_type : hold_rising;
        rise_constraint(template_179) {
 values("-1.65031,-1.65423,-1.6614,-1.68586,-1.74108,-1.81443",\
 "-1.64591,-1.64983,-1.657,-1.68145,-1.73668,-1.81002",\
 "-1.63783,-1.64176,-1.64893,-1.67338,-1.72861,-1.80195",\
 "-1.61346,-1.61739,-1.62455,-1.64901,-1.70423,-1.77758",\
 "-1.54423,-1.54816,-1.55532,-1.57978,-1.635,-1.70835",\
 "-1.42428,-1.42821,-1.43537,-1.45983,-1.51506,-1.5884");
        }
        fall_constraint(template_179) {
 values("-1.78807,-1.79211,-1.79946,-1.82141,-1.88749,-1.98369",\
 "-1.78366,-1.7877,-1.79506,-1.81701,-1.88309,-1.97929",\
 "-1.77559,-1.77963,-1.78698,-1.80894,-1.87502,-1.97122",\
 "-1.75122,-1.75526,-1.76261,-1.78456,-1.85065,-1.94684",\
 "-1.68199,-1.68603,-1.69338,-1.71533,-1.78141,-1.87761",\
 "-1.56204,-1.56608,-1.57343,-1.59538,-1.66146,-1.75766");
        }
      }
      timing() {
        related_pin : "hclk";
        timing_type : setup_rising;
        rise_constraint(template_179) {
 values("1.96418,1.96852,1.97644,2.00347,2.06451,2.14557",\
 "1.9602,1.96454,1.97246,1.99949,2.06052,2.14159",\
 "1.95289,1.95723,1.96515,1.99218,2.05322,2.13429",\
 "1.93084,1.93518,1.9431,1.97013,2.03117,2.11223",\
 "1.8682,1.87254,1.88046,1.90749,1.96853,2.0496",\
 "1.75968,1.76402,1.77194,1.79897,1.86001,1.94107");
        }
        fall_constraint(template_179) {
 values("2.22534,2.22981,2.23793,2.2622,2.33524,2.44156",\
 "2.22136,2.22583,2.23395,2.25822,2.33125,2.43758",\
 "2.21406,2.21852,2.22665,2.25091,2.32395,2.43028",\
 "2.19201,2.19647,2.2046,2.22886,2.3019,2.40822",\
 "2.12937,2.13383,2.14196,2.16622,2.23926,2.34559",\
 "2.02084,2.02531,2.03343,2.0577,2.13073,2.23706");
        }
      }
    }
    pin("ahb_hrdata[0]") {
      direction : output;
      capacitance : 0.0067;
      rise_capacitance : 0.006689;
      rise_capacitance_range (0.006689, 0.006689);
      fall_capacitance : 0.006689;
      fall_capacitance_range (0.006689, 0.006689);
      max_transition : 0.50000;
      max_capacitance : 0.18128;
      timing() {
        related_pin : "hclk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(template_146) {
 values("1.89061,1.95602,2.92528,5.34351",\
 "1.99164,2.05705,3.0263,5.44453",\
 "2.10588,2.17129,3.14054,5.55877");
        }
        rise_transition(template_147) {
 values("0.07596,0.159,0.48112,1.53897,4.98909");
        }
        cell_fall(template_146) {
 values("1.90605,1.96405,2.7877,4.84618",\
 "2.00708,2.06508,2.88873,4.94721",\
 "2.12132,2.17932,3.00297,5.06145");
        }
        fall_transition(template_147) {
 values("0.0647,0.13137,0.39199,1.25487,4.06589");
        }
      }
      timing() {
        related_pin : "hclk";
        timing_type : rising_edge;
        cell_rise(template_146) {
 values("1.892,1.95741,2.92666,5.34489",\
 "1.99302,2.05844,3.02769,5.44592",\
 "2.10726,2.17268,3.14193,5.56016");
        }
        rise_transition(template_147) {
 values("0.07596,0.159,0.48112,1.53897,4.98909");
        }
        cell_fall(template_146) {
 values("1.90752,1.96552,2.78917,4.84765",\
 "2.00854,2.06655,2.8902,4.94868",\
 "2.12278,2.18079,3.00444,5.06292");
        }
        fall_transition(template_147) {
 values("0.0647,0.13137,0.39199,1.25487,4.06589");
        }
      }
    }
    pin("srch_data[0]") {
      direction : input;
      capacitance : 0.0122;
      rise_capacitance : 0.012238;
      rise_capacitance_range (0.012238, 0.012238);
      fall_capacitance : 0.011572;
      fall_capacitance_range (0.011572, 0.011572);
      max_transition : 0.49962;
      timing() {
        related_pin : "clk_core";
        timing_type : hold_rising;
        rise_constraint(template_221) {
 values("1.25,1.24588,1.23839,1.21568,1.14609,1.03538",\
 "1.25446,1.25034,1.24284,1.22013,1.15055,1.03984",\
 "1.26257,1.25845,1.25095,1.22824,1.15866,1.04795",\
 "1.28695,1.28283,1.27533,1.25262,1.18304,1.07233",\
 "1.35608,1.35197,1.34447,1.32176,1.25218,1.14147",\
 "1.47684,1.47272,1.46523,1.44251,1.37293,1.26222");
        }
        fall_constraint(template_221) {
 values("1.0585,1.05465,1.04764,1.02494,0.95715,0.82659",\
 "1.06295,1.05911,1.05209,1.0294,0.96161,0.83104",\
 "1.07106,1.06722,1.0602,1.03751,0.96972,0.83915",\
 "1.09544,1.0916,1.08458,1.06189,0.99409,0.86353",\
 "1.16458,1.16073,1.15372,1.13102,1.06323,0.93267",\
 "1.28534,1.28149,1.27448,1.25178,1.18399,1.05343");
        }
      }
      timing() {
        related_pin : "clk_core";
        timing_type : setup_rising;
        rise_constraint(template_221) {
 values("-0.45225,-0.4477,-0.43941,-0.41431,-0.3374,-0.21504",\
 "-0.45628,-0.45173,-0.44344,-0.41834,-0.34143,-0.21907",\
 "-0.46362,-0.45907,-0.45078,-0.42568,-0.34877,-0.22641",\
 "-0.48568,-0.48112,-0.47284,-0.44773,-0.37083,-0.24847",\
 "-0.54823,-0.54368,-0.53539,-0.51029,-0.43338,-0.31102",\
 "-0.65749,-0.65293,-0.64465,-0.61954,-0.54264,-0.42028");
        }
        fall_constraint(template_221) {
 values("-0.09972,-0.09546,-0.08771,-0.06263,0.0123,0.15661",\
 "-0.10375,-0.09949,-0.09174,-0.06665,0.00827,0.15258",\
 "-0.11108,-0.10683,-0.09908,-0.07399,0.00094,0.14524",\
 "-0.13314,-0.12889,-0.12113,-0.09605,-0.02112,0.12318",\
 "-0.19569,-0.19144,-0.18369,-0.1586,-0.08368,0.06063",\
 "-0.30495,-0.3007,-0.29294,-0.26786,-0.19293,-0.04863");
        }
      }
    }
    pin("sym_data[0]") {
      direction : output;
      capacitance : 0.0014;
      rise_capacitance : 0.001410;
      rise_capacitance_range (0.001410, 0.001410);
      fall_capacitance : 0.001410;
      fall_capacitance_range (0.001410, 0.001410);
      max_transition : 0.50000;
      max_capacitance : 0.18128;
      timing() {
        related_pin : "clk_core";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(template_322) {
 values("6.87627,6.979,7.94361,10.35602",\
 "6.9773,7.08003,8.04464,10.45705",\
 "7.09231,7.19504,8.15965,10.57206");
        }
        rise_transition(template_323) {
 values("0.03752,0.03927,0.06622,0.15914,0.48036,1.53618,4.97645");
        }
        cell_fall(template_322) {
 values("7.11253,7.20498,8.02803,10.08288",\
 "7.21356,7.30601,8.12906,10.18391",\
 "7.32857,7.42102,8.24407,10.29892");
        }
        fall_transition(template_323) {
 values("0.03292,0.03443,0.05668,0.13134,0.39163,1.25205,4.05859");
        }
      }
      timing() {
        related_pin : "clk_core";
        timing_type : rising_edge;
        cell_rise(template_324) {
 values("8.74829,9.07836,9.81562,12.22803",\
 "8.84932,9.17939,9.91666,12.32906",\
 "8.96432,9.2944,10.03166,12.44407");
        }
        rise_transition(template_323) {
 values("0.03752,0.03927,0.06622,0.15914,0.48036,1.53618,4.97645");
        }
        cell_fall(template_322) {
 values("9.31531,9.40776,10.23080,12.28565",\
 "9.41634,9.50879,10.33183,12.38668",\
 "9.53134,9.62379,10.44684,12.50169");
        }
        fall_transition(template_323) {
 values("0.03292,0.03443,0.05668,0.13134,0.39163,1.25205,4.05859");
        }
      }
    }
    pin("sym_valid") {
      direction : output;
      capacitance : 0.0479;
      rise_capacitance : 0.047873;
      rise_capacitance_range (0.047873, 0.047873);
      fall_capacitance : 0.047873;
      fall_capacitance_range (0.047873, 0.047873);
      max_transition : 0.50000;
      max_capacitance : 0.49531;
      timing() {
        related_pin : "clk_core";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(template_27) {
 values("6.49768,7.32695,9.98633",\
 "6.59871,7.42798,10.08736",\
 "6.71371,7.54299,10.20236");
        }
        rise_transition(template_28) {
 values("0.16374,0.35384,1.31961,5.04807");
        }
        cell_fall(template_29) {
 values("6.43906,6.51538,6.84924,8.1247",\
 "6.54009,6.61641,6.95027,8.22573",\
 "6.65509,6.73142,7.06528,8.34074");
        }
        fall_transition(template_28) {
 values("0.09418,0.17871,0.6326,2.40582");
        }
      }
      timing() {
        related_pin : "clk_core";
        timing_type : rising_edge;
        cell_rise(template_27) {
 values("6.50142,7.33069,9.99007",\
 "6.60245,7.43172,10.0911",\
 "6.71745,7.54673,10.2061");
        }
        rise_transition(template_28) {
 values("0.16374,0.35384,1.31961,5.04807");
        }
        cell_fall(template_29) {
 values("6.43982,6.51614,6.85001,8.12547",\
 "6.54085,6.61717,6.95104,8.2265",\
 "6.65586,6.73218,7.06604,8.3415");
        }
        fall_transition(template_28) {
 values("0.09418,0.17871,0.6326,2.40582");
        }
      }
    }
    pin("clk_core") {
      direction : input;
      clock : true;
      capacitance : 0.0099;
      rise_capacitance : 0.009864;
      rise_capacitance_range (0.009864, 0.009864);
      fall_capacitance : 0.008978;
      fall_capacitance_range (0.008978, 0.008978);
      max_transition : 0.49952;
    }
    pin("rst_core_n") {
      direction : input;
      capacitance : 0.0202;
      rise_capacitance : 0.020243;
      rise_capacitance_range (0.020243, 0.020243);
      fall_capacitance : 0.020115;
      fall_capacitance_range (0.020115, 0.020115);
      max_transition : 0.49931;
    }
    pin("scan_clk") {
      direction : input;
      capacitance : 0.0104;
      rise_capacitance : 0.010387;
      rise_capacitance_range (0.010387, 0.010387);
      fall_capacitance : 0.010194;
      fall_capacitance_range (0.010194, 0.010194);
      max_transition : 0.49976;
    }
    pin("test_mode") {
      direction : input;
      capacitance : 0.0126;
      rise_capacitance : 0.012560;
      rise_capacitance_range (0.012560, 0.012560);
      fall_capacitance : 0.012181;
      fall_capacitance_range (0.012181, 0.012181);
      max_transition : 0.49872;
    }
    pin("scan_en") {
      direction : input;
      capacitance : 0.0112;
      rise_capacitance : 0.011229;
      rise_capacitance_range (0.011229, 0.011229);
      fall_capacitance : 0.010563;
      fall_capacitance_range (0.010563, 0.010563);
      max_transition : 0.49943;
    }
    pin("scan_in[0]") {
      direction : input;
      capacitance : 0.0042;
      rise_capacitance : 0.004248;
      rise_capacitance_range (0.004248, 0.004248);
      fall_capacitance : 0.004127;
      fall_capacitance_range (0.004127, 0.004127);
      max_transition : 0.49983;
    }
    pin("scan_out[0]") {
      direction : output;
      same_signal : "0";
      capacitance : 0.0051;
      rise_capacitance : 0.005102;
      rise_capacitance_range (0.005102, 0.005102);
      fall_capacitance : 0.005102;
      fall_capacitance_range (0.005102, 0.005102);
      max_transition : 0.50000;
      max_capacitance : 0.11537;
    }
  }
}
