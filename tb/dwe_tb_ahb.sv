`timescale 1ns/1ps

module dwe_tb_ahb (
  input  logic        hclk,
  output logic        hresetn,
  output logic        hsel,
  output logic [31:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [2:0]  hburst,
  output logic [3:0]  hprot,
  output logic [31:0] hwdata,
  input  logic        hready,
  input  logic        hresp,
  input  logic [31:0] hrdata
);

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;
  localparam logic [1:0] SEQ = 2'b11;
  localparam int RESULTS = 1024;

  typedef struct {
    bit        write;
    bit [31:0] address;
    bit [31:0] data;
    bit [2:0]  size;
    bit [2:0]  burst;
    bit [3:0]  prot;
    bit        sequential;
    int        number;
  } command_t;

  // COMMAND QUEUE AND RESULTS
  command_t queue [$];
  int issued = 0;
  bit        result_done [RESULTS];
  bit        result_aborted [RESULTS];
  bit        result_error [RESULTS];
  bit [31:0] result_data [RESULTS];
  realtime   result_time [RESULTS];      // start of the data phase

  // BUS STATE
  bit       address_valid = 0;
  command_t address_command;
  bit       data_valid = 0;
  command_t data_command;
  int       reset_cycles_left = 0;
  bit       slave_in_reset = 0;
  bit       error_first_seen = 0;
  int       errors = 0;
  int       transfers = 0;
  int       error_responses = 0;
  realtime  reset_fall = 0.0;           // last edges of hresetn
  realtime  reset_rise = 0.0;

  initial begin
    hresetn = 1'b0;
    hsel = 1'b0;
    haddr = '0;
    htrans = IDLE;
    hwrite = 1'b0;
    hsize = 3'd2;
    hburst = 3'd0;
    hprot = 4'b0011;
    hwdata = '0;
    for (int i = 0; i < RESULTS; i++) begin
      result_done[i] = 0;
      result_aborted[i] = 0;
      result_error[i] = 0;
      result_data[i] = '0;
      result_time[i] = 0.0;
    end
  end

  function automatic int push(bit write, bit [31:0] address, bit [31:0] data, bit [2:0] size = 3'd2,
                              bit [2:0] burst = 3'd0, bit [3:0] prot = 4'b0011, bit sequential = 0);
    command_t command;
    command.write = write;
    command.address = address;
    command.data = data;
    command.size = size;
    command.burst = burst;
    command.prot = prot;
    command.sequential = sequential;
    command.number = issued;
    result_done[issued % RESULTS] = 0;
    result_aborted[issued % RESULTS] = 0;
    result_error[issued % RESULTS] = 0;
    queue.push_back(command);
    issued++;
    return command.number;
  endfunction

  task automatic wait_done(int number);
    while (!result_done[number % RESULTS]) @(posedge hclk);
  endtask

  task automatic write(bit [31:0] address, bit [31:0] data);
    int number;
    number = push(1, address, data);
    wait_done(number);
    if (result_aborted[number % RESULTS] || result_error[number % RESULTS]) begin
      $display("BENCH FAIL ahb write 0x%08x not completed (aborted %0d error %0d) at %0t",
               address, result_aborted[number % RESULTS], result_error[number % RESULTS], $time);
      errors++;
    end
  endtask

  task automatic read(bit [31:0] address, output bit [31:0] data);
    int number;
    number = push(0, address, 0);
    wait_done(number);
    data = result_data[number % RESULTS];
    if (result_aborted[number % RESULTS] || result_error[number % RESULTS]) begin
      $display("BENCH FAIL ahb read 0x%08x not completed (aborted %0d error %0d) at %0t",
               address, result_aborted[number % RESULTS], result_error[number % RESULTS], $time);
      errors++;
    end
  endtask

  // Asserted from the next edge, released after the given number of cycles.
  task automatic fabric_reset(int cycles);
    reset_cycles_left = cycles;
    while (reset_cycles_left > 0) @(posedge hclk);
  endtask

  function automatic void abort(command_t command);
    result_aborted[command.number % RESULTS] = 1;
    result_done[command.number % RESULTS] = 1;
  endfunction

  always @(negedge hresetn) reset_fall = $realtime;
  always @(posedge hresetn) reset_rise = $realtime;

  // SLAVE OUTPUT CHECKS
  always @(posedge hclk) begin
    if (slave_in_reset) begin
      if (hready !== 1'b1 || hresp !== 1'b0 || hrdata !== 32'd0) begin
        $display("BENCH FAIL ahb outputs during hresetn: hreadyout %b hresp %b hrdata 0x%08x at %0t",
                 hready, hresp, hrdata, $time);
        errors++;
      end
    end else if (hresetn) begin
      if (!hready && !hresp) begin
        $display("BENCH FAIL ahb wait state at %0t", $time);
        errors++;
      end
      if (hresp && !hready) begin
        if (error_first_seen) begin
          $display("BENCH FAIL ahb error response longer than two cycles at %0t", $time);
          errors++;
        end
        if (!data_valid) begin
          $display("BENCH FAIL ahb error response with no transfer at %0t", $time);
          errors++;
        end
      end
      if (hresp && hready && !error_first_seen) begin
        $display("BENCH FAIL ahb error response without its first cycle at %0t", $time);
        errors++;
      end
      if (error_first_seen && !(hresp && hready)) begin
        $display("BENCH FAIL ahb error response not completed in its second cycle at %0t", $time);
        errors++;
      end
    end
    error_first_seen = hresetn && !slave_in_reset && hresp && !hready;
    slave_in_reset = !hresetn;
  end

  // MASTER
  always @(posedge hclk) begin
    if (reset_cycles_left > 0) begin
      if (address_valid) abort(address_command);
      if (data_valid) abort(data_command);
      address_valid = 0;
      data_valid = 0;
      hresetn <= 1'b0;
      hsel <= 1'b0;
      htrans <= IDLE;
      reset_cycles_left--;
    end else begin
      hresetn <= 1'b1;
      if (hready || !hresetn) begin

        // data phase ends
        if (data_valid && hresetn) begin
          result_data[data_command.number % RESULTS] = hrdata;
          result_error[data_command.number % RESULTS] = hresp;
          result_done[data_command.number % RESULTS] = 1;
          transfers++;
          if (hresp) error_responses++;
          if (hresp != (data_command.size != 3'd2)) begin
            $display("BENCH FAIL ahb response %0d for size %0d at 0x%08x, at %0t",
                     hresp, data_command.size, data_command.address, $time);
            errors++;
          end
        end else if (data_valid) begin
          abort(data_command);
        end

        // address phase ends, data phase starts
        data_valid = address_valid && hresetn;
        if (address_valid && !hresetn) abort(address_command);
        data_command = address_command;
        if (data_valid) result_time[data_command.number % RESULTS] = $realtime;
        if (address_valid && address_command.write) hwdata <= address_command.data;

        // next address phase
        if (queue.size() > 0) begin
          address_command = queue.pop_front();
          address_valid = 1;
          hsel <= 1'b1;
          haddr <= address_command.address;
          htrans <= address_command.sequential ? SEQ : NONSEQ;
          hwrite <= address_command.write;
          hsize <= address_command.size;
          hburst <= address_command.burst;
          hprot <= address_command.prot;
        end else begin
          address_valid = 0;
          hsel <= 1'b0;
          htrans <= IDLE;
        end
      end
    end
  end

endmodule
