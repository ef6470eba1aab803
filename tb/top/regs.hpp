#pragma once

#include <cstdint>

namespace tb::reg {

// HOST INTERFACE, CTRL DOMAIN
constexpr uint16_t kId = 0x0000;
constexpr uint16_t kVersion = 0x0001;
constexpr uint16_t kStatus = 0x0002;
constexpr int kStatusClockRx = 4;         // rx clock good
constexpr int kStatusSplit = 14;          // a command may have reached one side only
constexpr int kStatusOwed = 15;           // a cancel is still owed to core or loop
constexpr int kStatusCut = 16;            // the last batch was cut by a ctrl reset
constexpr uint16_t kIrqStatus = 0x0003;
constexpr uint16_t kIrqEnable = 0x0004;
constexpr uint16_t kSoftReset = 0x0005;   // bits 4..0: ctrl, tx, loop, core, rx
constexpr uint16_t kSetpoint = 0x0006;
constexpr uint16_t kScratch = 0x0007;
constexpr uint16_t kCmdFnom = 0x0010;
constexpr uint16_t kCmdPush = 0x0011;     // op 17..16, profile 14..12, service 8..0, commit 31
constexpr uint16_t kCmdControl = 0x0012;  // bit 0 commit, bit 1 clear
constexpr uint16_t kCmdStatus = 0x0013;
constexpr uint16_t kCmdCount = 0x0014;
constexpr uint16_t kCmdFrame = 0x0015;
constexpr uint16_t kCmdResets = 0x0016;
constexpr uint16_t kClock = 0x0008;       // rx, core, loop, tx: 15:0 count, 31 in range
constexpr uint32_t kClockRxLow = 6083;    // in range for rx_sclk
constexpr uint32_t kClockRxHigh = 6205;
constexpr uint16_t kShare = 0x0020;       // four groups: 7:0 in force, 15:8 pending, 16 pending
constexpr uint16_t kLoad = 0x0024;        // four groups, 2^-16 bytes per frame
constexpr uint16_t kResult = 0x0100;      // eight 4-bit results per word

constexpr uint32_t kIdValue = 0x66674F54;
constexpr int kSetpointDefault = 164;
constexpr int kShareDefault = 33;
constexpr int kResultAdmit = 1;
constexpr int kResultRefuse = 2;
constexpr int kResultInvalid = 3;
constexpr int kResultReset = 4;
constexpr int kResultNone = 0;

// RX DOMAIN
constexpr uint16_t kRxStatus = 0x1000;
constexpr int kRxStatusFrameLane = 2;     // frame lane found
constexpr int kRxStatusFrameInvert = 3;   // frame lane inverted
constexpr int kRxStatusFrameWindow = 4;   // frame lane in window
constexpr uint16_t kRxFrames = 0x1008;
constexpr uint16_t kRxFrameLaneErrors = 0x100B;
constexpr uint16_t kRxScratch = 0x1011;

// CORE DOMAIN
constexpr uint16_t kCidAddress = 0x2000;
constexpr uint16_t kCidData = 0x2001;     // service 8..0, valid 9; the address steps on
constexpr uint16_t kPortErrors0 = 0x2010; // HEC, type, alignment, unknown CID
constexpr uint16_t kPortErrors1 = 0x2018;
constexpr uint16_t kWaitCrc = 0x2020;
constexpr uint16_t kStoreCorrected = 0x2400;
constexpr uint16_t kStoreUncorrectable = 0x2401;
constexpr uint16_t kStoreInject = 0x2402;     // bits 6:0 and 14:8, armed by 16 and 17
constexpr uint16_t kStoreLastError = 0x2403;
constexpr uint16_t kCounterSelect = 0x2800;   // counter 18..16, service 8..0
constexpr uint16_t kCounterData = 0x2801;
constexpr uint16_t kCounterStatus = 0x2802;
constexpr uint16_t kFramerScratch = 0x2C11;
inline uint16_t timestamper(int group) { return uint16_t(0x3000 + 0x400 * group); }
constexpr uint16_t kTimeout = 0x000;      // eight profiles
constexpr uint16_t kIdleDrops = 0x020;
constexpr uint16_t kHeldDrops = 0x021;
constexpr uint16_t kSnapshotIndex = 0x010;
constexpr uint16_t kSnapshotStatus = 0x011;   // 31 ready, 1:0 state
inline uint16_t mapper_core(int group) { return uint16_t(0x4000 + 0x400 * group); }
constexpr uint16_t kMapperClear = 0x00F;      // bit 0 clears the counters
constexpr uint16_t kFetchBacklogs = 0x011;
constexpr uint16_t kFetchBacklogSeen = 0x012; // bit 0 sticky

// LOOP DOMAIN
inline uint16_t loop_engine(int group) { return uint16_t(0x5000 + 0x400 * group); }
// Kp of profile p at 2p, Ki at 2p + 1
constexpr uint16_t kLoopSnapshot = 0x020;
constexpr uint16_t kLoopFreq = 0x021;
constexpr uint16_t kLoopIntegral = 0x022;
constexpr uint16_t kLoopState = 0x024;        // 1:0 state, 6:4 profile

// TX DOMAIN
constexpr uint16_t kTxScratch = 0x7011;

}  // namespace tb::reg
